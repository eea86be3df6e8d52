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

**Status: release 1.1, signed off.** Release 1.1 takes power and cell area
out of release 1.0.1 with the same ports, behaviour, outline, modes and
constraints: clock gates on 4,824 more flops, the reader counts' zero flags
decoded from the counts, placement repair that keeps only the margin the
later stages use, and wider channels between facing banks with denser
placement. `signoff run --release` on its layout ended in `SIGNOFF PASS cru:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, and
`make signoff` from a clean checkout, with an empty build folder and an
empty HOME, rebuilt the routed layout byte for byte and ended in `SIGNOFF
PASS cru: 28 passed` with every own check and the hand-off views passing
after it (record 20). It meets every release 1.1 target: 51.2 mW
against 51.5 (56.5 in 1.0.1), 12,890 um2 of cells against 12,900 and 99,474
instances against 100,000, with setup +23.7 ps and hold +7.7 ps.
`signoff/pending` is empty. Release 1.0.1 (commit "Release Buncrana-CRU
1.0.1") stays buildable from its commit; what changed and how to rebuild
1.0.1 are in `doc/release-notes.rst`.

Noted, and not open (each in `doc/integration.rst` or record 20): the
margins on cell area (10 um2) and power (0.33 mW) are small; the checkpoint
ring's induction proof against its form before the register move does not
close (`make module-equiv-proof`, a listed miss), while the map's and the
zero flags' proofs and the equivalence of the gated netlist with 1.0.1's RTL
pass; the spread of flop insertion at SS (32.4 ps) is wider than in 1.0.1
and than the tree builder's 30 ps bound, while the registers on port paths
stay within 13.5 ps of their mean; two mutants that survive the locked
testbench are killed by the reset check, and one or two survivors (the
mutant step's proof of one is time-limited) are equivalent;
sign-off's RTL check compares the reader deltas on random cycles rather than
proving them; sign-off's DRC samples part of the die's windows; figures
through the SRAM macros rest on their typical-only views; the output
registers of `vd_*` and `ren_stall` sit up to 189 um from their pins, and the
`ren_dst_*` input registers up to 173 um; the
FF timing model's late clock-to-output is about 8 ps optimistic.

## Targets and results

| target | limit | 1.1 (layout of record 19) | 1.0.1 (record 12) | run |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with the aging grade | 909 ps | setup slack +23.7 ps, TNS 0, both modes | +31.6 ps | 20 |
| hold at FF, grade on clock cells | at least 0 | +7.7 ps, both modes | +10.5 ps | 20 |
| power at TT, workload run, with 23.4 mW of macro power | at most 51.5 mW (release 1.1) | 51.2 mW | 56.5 mW | 20 |
| cell area | at most 12,900 um2 (release 1.1) | 12,890 um2 | 13,576 um2 | 20 |
| placed and routed instances without fill and taps | at most 100,000 (release 1.1) | 99,474 | 114,320 | 20 |
| instances, synthesized | about 78,000 (ceiling 156,000) | 79,394 (79,379 cells and 15 macros) | 77,757 | 20 |
| transition at SS | 90 ps data, 60 ps clock | met, all 13 electrical items | met | 20 |
| clock insertion at SS | at most 380 ps | 275.1 ps max (303.9 with derates) | 272.0 ps | 20 |
| port-path registers from their mean arrival at SS | at most 30 ps | 13.5 ps (flop spread 32.4 ps) | 14.9 ps (flop spread 25.6 ps) | 20 |
| non-leaf clock wire below M5 | none beyond pin access | 0.00 um (18.3 um in 486 pin-access stubs) | 0.00 um | 20 |
| SLVT share | at most 32% | 10.0% of 99,474 instances | 5.2% | 20 |
| outline | 1.5:1, 60% starting utilization; at most 30,005 um2, aspect 1.49 to 1.51 | 211.95 x 141.48 um (29,987 um2), 60.1% (67.2% routed) | same outline, 59.9% | 20 |
| edges | inputs west, outputs east, clock and scan south | 881 west, 471 east, 26 south | the same | 20 |
| signal layers | M1 to M7, grid on M8 and M9 | signals on M2 to M7, supply pins on M9 | the same | 20 |
| static IR drop | at most 2% per rail | VDD 1.43%, VSS 1.40% | 1.39%, 1.48% | 20 |
| scan | full scan, 12 chains, 100 MHz shift | 12 chains of 900 flops, shifted on the routed netlist | 927 to 928 flops | 20 |
| throughput | 6 instructions, 12 reads, 8 completions a cycle | 6.000 instructions, 12.000 reads and 5.629 completions a cycle in the workload run, no stall of its own | the same | bench |
| lookup latency | at most 5 cycles | 4 | 4 | bench |
| recovery latency | at most 4 cycles | 3 | 3 | bench |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (18 in the make signoff run) | 29 of 30, 20 of 20 | 20 |
| hold cells (no limit) | | 2,994 | 3,045 | 20 |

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
zero-flag checks. On a clean clone with an empty HOME it took 34.5 min beside a
whole sign-off run (record 20).

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off with `--record`, the project's own checks (`make checks`: clock
layers, Vt mix, clock insertion and skew, utilization and the routed instance
count, scan shift, four-state reset, the zero-flag proof), the power class
report and the worst endpoints of the run (`make power-classes
worst-endpoints`), and builds and checks the hand-off views (`make views views-check
views-arcs`). It fails when the verdict is not SIGNOFF PASS or an own check
fails, after running them all. `SIGNOFF_JOBS` (default 6, as in record 12) sets sign-off's
cores: with six, the port audits of the two modes run side by side and the
whole command took 3 h 04 min from an empty build folder (record 20; 3 h 09
min for 1.0.1, record 12); with
two they ran one after the other and the sign-off run alone took 5 h 35 min
(record 08). Results go to `build/`, which the Makefile links to
`/var/cache/buncrana-cru/build`. A stage reruns only when the content of its
inputs changes. `make bench` runs the testbench alone, with the checks inside
the unit that sign-off's runs leave out. `make equiv-release` proves the
synthesized netlist equal to release 1.0.1's RTL, which holds up to the
zero-flag change (record 17); `make module-equiv-proof` is the induction
proof of the ring and map against their earlier form, whose ring part does
not close (record 18).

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
