# Buncrana-CRU

Buncrana-CRU is the checkpoint recovery and register reclamation unit of an
out-of-order application core. At rename it decides which branches get a
checkpoint, keeps a snapshot of the rename map for each of 32 checkpoints,
restores a snapshot on a mispredict, counts the pending readers of every
physical register and returns registers to the allocator once nothing can use
them again. It is one flat block, `cru`, on ASAP7 at 1.1 GHz (909 ps at SS,
0.63 V, 100 C) under an automotive aging grade, with 328 tracked registers and
15 SRAM macros.

![Routed layout](runs/cru_route.png)

**Status: release 1.2, signed off: a functional ECO on release 1.1's
signed-off layout.** Release 1.2 adds configuration register 4, the stall release: once
the throttle has raised `ren_stall`, the stall lasts until the unprotected
weak branches have fallen to the lower of the stall limit and the stall
release, so that `ren_stall` no longer toggles every few cycles near the
limit. With register 4 at its reset value of 255, or anywhere at or above
the limit, the unit behaves as release 1.1 cycle for cycle. Ports, pins,
outline, modes, constraints and the placement of every release 1.1 cell are
unchanged: the ECO added 128 cells (nine of them the new flops), removed 44,
moved and resized none, and rerouted 389 nets (record 22;
`runs/cru_eco.png` marks the added cells). Sign-off of the ECO
configuration `signoff/cru_eco.toml` with `--record` passed every check in
record 22 but sign-off's equivalence against the whole resynthesis of the
patched RTL, which left 13 reader-delta next states undecided; against the
patched synthesized netlist, which the configuration now names, it passed.
`signoff run --release` on the release commit ended in `SIGNOFF PASS
cru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`
(record 23), and `make signoff` from a clean checkout, with an empty build
folder and an empty HOME, rebuilt release 1.1's layout and the ECO byte for
byte and ended in `SIGNOFF PASS cru_eco: 29 passed` with every own check,
the hand-made mutants and the hand-off views from the ECO layout passing
after it. It meets every release 1.2 target: 128 cells added against 300, 12,899 um2 of
cells against 12,930, 51.2 mW against 51.5 and 99,558 instances against
100,000, with setup +18.9 ps and hold +7.7 ps, and every release 1.1 target
still holds. `signoff/pending` is empty.

Release 1.1's layout is still built first by the same Makefile (`make
final`; `make signoff-1.1` signs it off and `make views VIEW_RELEASE=1.1`
builds its views), byte for byte (DEF MD5
2747345d526a8d25d54618ed286705ac); release 1.1 itself is the commit
"Release Buncrana-CRU 1.1". The change, its reasons and records, and how to
rebuild older releases are in `doc/release-notes.rst`; what software must
write to use register 4 is in `doc/integration.rst`, section Configuration.

Noted, and not open (each in `doc/integration.rst`, record 20 or record
22): the stall state's setup path is now the worst (+18.9 ps) and
`ren_stall`'s is +29.1 ps; the new flops joined the chains where they
landed, so the chains hold 900 to 908 flops and chain 2 (901) now inverts
its shifted data; the margins on cell area (31 um2) and power (0.30 mW) are
small; sign-off's mutant draw lands on no line of the patch, and the
project's 11 hand-made mutants of the new logic stand in for it; the
checkpoint ring's induction proof against its form before the register move
does not close (`make module-equiv-proof`, a listed miss); the spread of
flop insertion at SS (32.4 ps) is wider than the tree builder's 30 ps bound,
while the registers on port paths stay within 13.5 ps of their mean; two
mutants that survive the locked testbench are killed by the reset check,
and the third survivor, the W2 region filter's bound, is equivalent; sign-off's RTL check compares the reader
deltas on random cycles rather than proving them; sign-off's DRC samples
part of the die's windows; figures through the SRAM macros rest on their
typical-only views; the output registers of `vd_*` and `ren_stall` sit up
to 189 um from their pins, and the `ren_dst_*` input registers up to 173
um; the FF timing model's late clock-to-output is about 8 ps optimistic.

## Targets and results

| target | limit | 1.2 (ECO layout, record 22) | 1.1 (record 20) | run |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with the aging grade | 909 ps | setup slack +18.9 ps, TNS 0, both modes | +23.7 ps | 22 |
| hold at FF, grade on clock cells | at least 0 | +7.7 ps, both modes | +7.7 ps | 22 |
| cells added by the ECO | at most 300 (release 1.2) | 128 (44 removed, none resized or moved) | | 22 |
| nets rerouted by the ECO | recorded (release 1.2) | 389 | | 22 |
| power at TT, workload run, with 23.4 mW of macro power | at most 51.5 mW | 51.2 mW (51.197) | 51.2 mW (51.167) | 22 |
| cell area | at most 12,930 um2 (release 1.2; 12,900 in 1.1) | 12,899 um2 | 12,890 um2 | 22 |
| placed and routed instances without fill and taps | at most 100,000 | 99,558 | 99,474 | 22 |
| instances, synthesized | about 78,000 (ceiling 156,000) | 79,998 (79,983 cells and 15 macros) in the patched RTL's synthesis; 81,575 cells in the patched synthesized netlist that sign-off compares | 79,394 (79,379 cells and 15 macros) | 22 |
| transition at SS | 90 ps data, 60 ps clock | met, all 13 electrical items | met | 22 |
| clock insertion at SS | at most 380 ps | 275.1 ps max (303.9 with derates) | the same | 22 |
| port-path registers from their mean arrival at SS | at most 30 ps | 13.5 ps (flop spread 32.4 ps) | the same | 22 |
| non-leaf clock wire below M5 | none beyond pin access | 0.00 um (18.3 um in 486 pin-access stubs) | the same | 22 |
| SLVT share | at most 32% | 10.0% of 99,558 instances | 10.0% of 99,474 | 22 |
| outline | 1.5:1, 60% starting utilization; at most 30,005 um2, aspect 1.49 to 1.51 | 211.95 x 141.48 um (29,987 um2), 60.1% (67.3% routed) | the same (67.2% routed) | 22 |
| edges | inputs west, outputs east, clock and scan south | 881 west, 471 east, 26 south | the same | 22 |
| signal layers | M1 to M7, grid on M8 and M9 | signals on M2 to M7, supply pins on M9 | the same | 22 |
| static IR drop | at most 2% per rail | VDD 1.43%, VSS 1.40% | the same | 22 |
| scan | full scan, 12 chains, 100 MHz shift | 12 chains of 900 to 908 flops (10,809), shifted on the routed netlist | 12 chains of 900 flops | 22 |
| throughput | 6 instructions, 12 reads, 8 completions a cycle | 6.000 instructions, 12.000 reads and 5.629 completions a cycle in the workload run, no stall of its own | the same | bench |
| lookup latency | at most 5 cycles | 4 | 4 | bench |
| recovery latency | at most 4 cycles | 3 | 3 | bench |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the new logic's own 11 of 11 (one survivor of the first run caught by a new case) | 28 of 30, 19 of 20 | 23 |
| hold cells (no limit) | | 2,993 | 2,994 | 22 |

Figures name the record in `runs/` that produced them; "bench" figures come
from the testbench's workload run and the sign-off run's mutant step. Figures
that depend on the SRAM macros rest on their typical-only views and are
estimates. Power and static drop use the specification's macro power (2.0,
0.8 and 3.0 mW per macro): sign-off reads copies of the kit's SRAM timing
views without their placeholder power, made by `make macro-views`, whose
generator stops if any timing table differs from the kit's.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench and
mutant checks, the testbench at 192 and 384 registers, the flow at full size
through detailed routing and the routed repair, the router and slack checks
against `signoff/pending`, equivalence of the final netlist with the RTL, the
early sign-off run on the placed layout, the floorplan check, and the failing
cases of the project's own view, SRAM-view, power class, worst-endpoint and
zero-flag checks. For release 1.2 it then builds the ECO through its
detailed route (`make eco-route`), runs the failing case of the hand-made
mutant list, the router and slack checks of the ECO layout, sign-off's
lock, design and bench on the ECO configuration, and the equivalence of the
ECO layout's netlist with the patched RTL (`make eco-equiv`). On a clean
clone with an empty HOME it took 27.9 min, beside the release run and a
whole `make signoff` (record 23).

`make signoff` rebuilds everything from a clean checkout: release 1.1's
layout, the ECO on it and its GDS. It then runs the whole sign-off of the
ECO configuration (`signoff/cru_eco.toml`) with `--record`, the project's
own checks on the ECO layout (`make checks` with the ECO's files: clock
layers, Vt mix, clock insertion and skew, utilization and the routed
instance count, scan shift, four-state reset, the zero-flag proof; the
floorplan check; the hand-made mutants of the new logic), the power class
report and the worst endpoints of the run, and builds and checks the
hand-off views from the ECO layout (`make views views-check views-arcs`).
It fails when the verdict is not SIGNOFF PASS or an own check fails, after
running them all. `make signoff-1.1` does the same for release 1.1's layout
and configuration (`signoff/cru.toml`), with its views in
`build/views_1.1`. `SIGNOFF_JOBS` (default 6, as in record 12) sets
sign-off's cores: with six, the port audits of the two modes run side by
side, and the whole command took 2 h 36 min from an empty build folder
beside the release run (record 23). Results go to `build/`, which the Makefile links to
`/var/cache/buncrana-cru/build`. A stage reruns only when the content of its
inputs changes.

The ECO's own targets: `make eco-src` applies the patches in `eco/` to
copies of `rtl/`, `model/` and `tb/`; `make eco-synth` synthesizes the
patched RTL and writes the patched synthesized netlist; `make eco-route`
and `make eco-final` run the ECO stage (`flow/functional_eco.tcl`) on
release 1.1's routed database and stream it; `make eco-checks`, `make
eco-check-floorplan` and `make eco-mutants` run the project's checks on it;
`make eco-bench` runs the patched testbench at 192 and 384 registers, `make
eco-bench-1.1` release 1.1's testbench on the patched RTL, and `make
eco-image` draws the layout with the ECO's cells marked.

`make bench` runs the testbench alone, with the checks inside the unit that
sign-off's runs leave out. `make equiv-release` proves the synthesized
netlist equal to release 1.0.1's RTL, which holds up to the zero-flag change
(record 17); `make module-equiv-proof` is the induction proof of the ring and
map against their earlier form, whose ring part does not close (record 18).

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
