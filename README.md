# Buncrana-CRU

Buncrana-CRU is the checkpoint recovery and register reclamation unit of an
out-of-order application core. At rename it decides which branches get a
checkpoint, keeps a snapshot of the rename map for each of 32 checkpoints,
restores a snapshot on a mispredict, counts the pending readers of every
physical register and returns registers to the allocator once nothing can use
them again. It is one flat block, `cru`, on ASAP7 at 1.2 GHz (833 ps at SS,
0.63 V, 100 C) under an automotive aging grade, with 328 tracked registers and
15 SRAM macros. The same layout is signed off at 1.1 GHz (909 ps) too.

![Routed layout](runs/cru_route.png)

**Status: release 1.3 with two fixes, signed off at 1.2 GHz and at 1.1 GHz,
with every own check passing.** Release 1.3 is a 1.2 GHz speed grade of release 1.2 and
a drop-in for it, with the same outline, pins (positions, layers and order)
and modes (records 24 and 25). The main line after it holds two fixes
(record 26), laid out anew in one run from synthesis at 833 ps, with no ECO
(record 27):

- Each lane of the free-register picker now starts its search above its last
  pick. A register that is pending free with a zero reader count is on
  `fr_*` within ceil(P/6) cycles (55 at 328), where a lane that always took
  its lowest ready tag could hold one back for as long as traffic lasted.
  The order of returns on `fr_*` therefore differs from releases 1.2 and
  1.3. Every other output keeps release 1.2's cycle behaviour.
- Clock nets that feed the clock gates count as distribution. The router
  holds them to M5 to M7, and the clock layer report counts them as
  non-leaf: 0.00 um of non-leaf wire below M5 beyond pin access, where
  release 1.3's layout, read by the same report, has 959 um on M3 and M4.

Synthesis runs at high effort with area as its goal, so that the cells fit
the frozen release 1.2 outline at the specification's starting utilization:
60.5% at the floorplan (60.7% at the medium effort of record 26), within the
project's check by 4.1 um2 (record 27). The RTL is record 26's.

Both configurations were signed off in whole runs with `--record`, one after
the other, by `make signoff` on a clean checkout of commit f0852a4 (record
27): `SIGNOFF PASS cru_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` and
`SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
and every own check, the hand-made mutants, the long differential simulation
and the views passed in the same run (exit status 0).
The commits after f0852a4 change only records and documents.
The layout meets every target of the 1.2 GHz grade: setup +15.7 ps at SS and
hold +9.6 ps at FF at 833 ps (+64.2 ps and +9.6 ps at 909 ps), 53.9 mW at 1.2 GHz
against 56.0, 13,134 um2 of cells against 14,200, 102,133 routed instances
against 110,000, SLVT 24.3% against 32%, and static drop 1.61% against 2%.
`signoff/pending` lists no open item. `signoff run --release` was not run, neither on
release 1.3's commit nor on this one.

The changes, their reasons and records, and how to rebuild releases 1.1 and
1.2 from their release commits are in `doc/release-notes.rst` and under Older
releases below; what changes for the chip is in `doc/integration.rst`.

Noted, and not open (each in `doc/integration.rst`, record 24, 25, 26 or 27):
the worst setup paths at 833 ps are the reclaim unit's squash-walk choice,
whose chain of cells a prefix form would remove; the spread of flop
insertion at SS is 38.7 ps, above the tree builder's 30 ps bound, while the
port-path registers stay within 22.9 ps of their mean; the starting
utilization passes its check by 4.1 um2, so an RTL change that draws the
cells a little larger fails it again; the scan chains are
stitched anew, and three of the twelve invert their shifted data; the
differential simulation leaves `fr_*` out and exercises no scan; the
survivors of sign-off's mutant step are release 1.2's (one equivalent, two
killed by the reset check); the checkpoint ring's induction proof against
its earlier form does not close (`make module-equiv-proof`, a listed miss);
sign-off's RTL check compares the reader deltas on random cycles rather than
proving them; sign-off's DRC samples part of the die's windows; figures
through the SRAM macros rest on their typical-only views; the output
registers of `ren_stall` and `vd_*` sit up to 204 um and the `ren_dst_old`
input registers up to 177 um from their pins; the setup and slew repair
buffers were not traded in a run of their own; the FF timing models' late clock-to-output is about 8 ps
optimistic.

## Targets and results

Figures are sign-off's, from the whole runs of both configurations on a clean
checkout of commit f0852a4 (record 27), unless the row names another source.
Release 1.3's are from record 25.

| target | limit | at 1.2 GHz (record 27) | at 1.1 GHz (record 27) | release 1.3 at 1.2 GHz (record 25) |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with the aging grade | 833 ps (1.2 GHz), 909 ps (1.1 GHz) | setup +15.7 ps, TNS 0, both modes | setup +64.2 ps, TNS 0, both modes | +9.6 ps |
| hold at FF, grade on clock cells | at least 0 | +9.6 ps, both modes | +9.6 ps, both modes | +9.5 ps |
| port budgets, late | 376 / 458 / 334 ps (1.2 GHz), 410 / 500 / 365 ps (1.1 GHz) | met | met | met |
| power at TT, workload run, with 23.4 mW of macro power | at most 56.0 mW at 1.2 GHz (goal) | 53.9 mW (53.876) | 51.4 mW (51.365) at 1.1 GHz (no goal) | 53.5 mW |
| cell area | at most 14,200 um2 (goal) | 13,134 um2 | the same | 13,058 um2 |
| placed and routed instances without fill and taps | at most 110,000 (goal) | 102,133 | the same | 101,814 |
| instances, synthesized | about 78,000 (ceiling 156,000) | 79,894 (79,879 cells and 15 macros) | the same | 80,147 |
| transition at SS | 90 ps data, 60 ps clock | met, all 13 electrical items | met | met |
| clock insertion at SS | at most 380 ps | 270.8 ps max (299.2 with derates), `make clock-tree` | the same | 269.5 ps |
| port-path registers from their mean arrival at SS | at most 30 ps | 22.9 ps (flop spread 38.7 ps), `make clock-tree`; sign-off port skew 22.9 ps | the same | 24.0 ps (flop spread 41.3 ps) |
| non-leaf clock wire below M5 (clock gate feeds counted as non-leaf) | none beyond pin access | 0.00 um (33.7 um in 1,029 pin-access stubs), `make clock-layers` | the same | 959.4 um (same report, layout rebuilt) |
| SLVT share | at most 32% | 24.3% of 102,133 instances, `make vt-mix` | the same | 22.8% |
| outline | 211.95 x 141.48 um (release 1.2's); at most 30,005 um2, aspect 1.49 to 1.51 | the same, 29,987 um2 | the same | the same |
| starting utilization | 60% (the project's check allows 0.5 points) | 60.5% at the floorplan (68.1% routed), `make utilization` | the same | 60.3% |
| pins | release 1.2's positions, layers and order | all 1,380 equal to release 1.2's (`make abstract-compare`) | the same | all 1,380 equal |
| signal layers | M1 to M7, grid on M8 and M9 | signals on M2 to M7, supply pins on M9 | the same | the same |
| static IR drop | at most 2% per rail | VDD 1.61%, VSS 1.45% | VDD 1.50%, VSS 1.35% | 1.63% |
| scan | full scan, 12 chains, 100 MHz shift | 12 chains of 903 and 904 flops (10,845), shifted on the routed netlist, `make scan-shift` | the same | 900 and 901 flops |
| free registers on `fr_*` | within ceil(P/6) cycles once pending free with a zero count (interface) | longest wait 54 of 55 cycles at 328 and 85 of 86 at 512 (`make bench`, runs under the probes) | the same | starved: a register held past 3,000 cycles |
| cycle behaviour at every port | release 1.2's, but for the order of returns on `fr_*` | testbench passes; differential simulation against release 1.2's RTL on every output but `fr_valid` and `fr_tag`, 25 runs equal (`make diff-sim-long`) | the same | every output equal |
| throughput | 6 instructions, 12 reads, 8 completions a cycle | 6.000 instructions, 12.000 reads and 5.629 completions a cycle in the workload run, no stall of its own | the same | the same |
| lookup latency | at most 5 cycles | 4 | the same | 4 |
| recovery latency | at most 4 cycles | 3 | the same | 3 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (survivors 14, 31 and 96, as in 1.3); the stall release's 11 hand-made mutants 11 of 11 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |

Figures name the record in `runs/` that produced them; "bench" figures come
from the testbench's workload run and sign-off's mutant step. Figures that
depend on the SRAM macros rest on their typical-only views and are estimates.
Power and static drop use the specification's macro power (2.0, 0.8 and 3.0
mW per macro): sign-off reads copies of the kit's SRAM timing views without
their placeholder power, made by `make macro-views`, whose generator stops if
any timing table differs from the kit's.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench and
mutant checks on the 1.2 GHz configuration and its lock, design and bench
checks on the 1.1 GHz one, side by side; the testbench at 192, 384 and 512
registers and the fairness run at 328 with the checks inside the unit; the
flow at full size and 833 ps through detailed routing and the routed repair; the router and slack checks against `signoff/pending`;
equivalence of the final netlist with the RTL; the early sign-off run on the
placed layout; the floorplan check; the short differential simulation against
release 1.2's RTL; and the failing cases of the project's own view, SRAM-view,
power class, worst-endpoint, zero-flag, hand-made mutant, abstract and
differential simulation checks. The differential simulation takes release
1.2's RTL from the git history (the commit that folded it in), so CI needs a
clone with its history. On a clean clone of commit f0852a4 with an empty
HOME, `.ci/run` took 20.2 min, alone on the machine (record 27).

`make signoff` rebuilds everything from a clean checkout: the layout at 833
ps and its GDS. It then runs the whole sign-off of both configurations, one
after the other, with `--record`: `signoff/cru_1200mhz.toml` (1.2
GHz, with the grade's goals) and `signoff/cru.toml` (1.1 GHz, the same
layout, with the locked goals only). After them come the project's own checks
on the routed layout (`make checks`: clock layers, Vt mix, clock insertion
and skew, utilization and the routed instance count, scan shift through the
12 chains, four-state reset, the zero-flag proof and the floorplan check at
its default chain spread), the hand-made mutants of the stall release, the
long differential simulation (25 runs), the power class report and the worst
endpoints of each run, and the hand-off views with timing models and
constraints at both grades (`make views views-check views-arcs`) and the
abstract's comparison with release 1.2's pins (`make abstract-compare`). It
fails when a verdict is not SIGNOFF PASS or an own check fails, after running
them all. On a clean clone of commit f0852a4 it passed in 2 h 43 min, each
sign-off run taking about 65 min on eight cores (record 27). `SIGNOFF_JOBS`
(default 8) sets each run's cores. Run nothing else heavy beside it: in record
26 the two runs side by side at six cores each took the machine's 47 GB and
the 1.1 GHz run was killed, so they run one after the other.
Results go to `build/`, which the Makefile links to
`/var/cache/buncrana-cru/build`. A stage reruns only when the content of its
inputs changes. `GRADE` (default 1200) sets the grade that synthesis and
layout close; the constraints read it as `CRU_GRADE`.

The functional ECO stage of release 1.2 (`flow/functional_eco.tcl`, `make
eco-src`, `eco-synth`, `eco-route`, `eco-final`, `eco-checks`, `eco-equiv`)
stays for the next change on the routed database: the change goes
into `eco/` as patches, with `ECO_CHANGED` naming the changed registers.
There is no patch, so those targets stop at `eco-src`, and CI runs
none of them. Of release 1.2's ECO checks, CI still runs the failing case of
the hand-made mutant list (`make hand-mutants-cases`), and `make signoff` the
11 mutants themselves (`make hand-mutants`), now on the RTL. The two fixes
after release 1.3 were laid out by new runs from synthesis (records 26 and 27), so no ECO script,
patch or metal change was made for them.

`make bench` runs the testbench alone, with the checks inside the unit that
sign-off's runs leave out. `make diff-sim-short`, `diff-sim-long` and
`diff-sim-cases` run the differential simulation. `make equiv-release` proves
the synthesized netlist equal to release 1.0.1's RTL, which holds up to the
zero-flag change (record 17); `make module-equiv-proof` is the induction proof
of the ring and map against their earlier form, whose ring part does not close
(record 18). `make port-paths` reports how far each port's register sits from
its pin. `scripts/endpoint_classes.tcl` reports the failing endpoints of a
saved stage by class, as placement and global routing do in their reports.

## Older releases

Releases 1.1 and 1.2 are rebuilt from their release commits, the commits whose
subjects are "Release Buncrana-CRU 1.1" (e4bd8a3) and "Release Buncrana-CRU
1.2" (504f646). Check one out in a clone of its own and run `make macro-views
final` for release 1.1's layout, or `make macro-views final eco-final` for
release 1.2's ECO layout, with an empty build folder. Their layouts still
rebuild byte for byte: from an empty build folder with an empty HOME, release
1.1's commit rebuilt its routed DEF (MD5 2747345d526a8d25d54618ed286705ac) in
5.1 minutes, and release 1.2's commit rebuilt that DEF and its ECO DEF (MD5
347b0d36db4ecb47d34b75bee088810b) in 7.0 minutes (record 25). Sign-off's lock step fails at
both commits, because the lock holds the 1.2 GHz limits, which those commits
lack (`signoff lock`: `LOCK FAIL`, signoff/cru_1200mhz.limits.toml missing,
record 26); every other check runs there as it did at release. Release 1.3's
commit (42df1df) rebuilds its routed DEF (MD5
c0b82b50cf1c6117f9eb57c1c6941514) with `make macro-views final`, and its
lock step passes.

## Tools

The project needs the sign-off command `signoff` (its verdict is the
project's sign-off), OpenROAD, KLayout, Verilator, Yosys with SymbiYosys and
Yices (for the project's induction proofs), Python 3, ImageMagick and GNU
make. The synthesis, place-and-route, simulation and equivalence tools,
their versions and which step each runs are described in `tools/README.rst`,
which is the only place that names them.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and power grid
- `doc/interface.rst`: ports, registers and cycle rules
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/release-notes.rst`: what changed since RTL freeze
- `runs/runs.rst`: the run table, with one record per run
