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

**Status: release 1.0.1, signed off: SIGNOFF PASS.** Release 1.0.1 is
release 1.0 with its sign-off closed; the RTL, constraints, flow and layout
are those of 1.0 (layout of commit 0b9706e). `make signoff` on a clean
checkout of commit 5ead63d, with an empty build folder, rebuilt that layout
byte for byte and its whole sign-off run ended in `SIGNOFF PASS cru: 28
passed` (record 12: clocks, sdc, constrained, exceptions and goals among
them), after which every own check and the hand-off views passed; the command
took 3 h 09 min, at most 11.4 GB. `signoff/pending` is empty: nothing is
open. `signoff run signoff/cru.toml --release` on commit e072c44 ended in
`SIGNOFF PASS cru: 29 passed`, the record among them (record 13). RTL
freeze: commit 6bfd44a ("Set PHYS_REGS to 328"); the RTL has not changed
since. What changed is in `doc/release-notes.rst`.

Closed: every check of sign-off, and the project's own checks of the targets
that sign-off does not measure (clock layers, Vt mix, clock insertion and
skew, utilization, scan shift), all in record 12. Noted, and not open (each
in `doc/integration.rst`): the W2 region-filter mutant is equivalent and
survives (29 of 30 caught); sign-off's DRC samples 66 of the die's 330
windows; figures through the SRAM macros rest on their typical-only views;
the output registers of `vd_*` and `ren_stall` sit up to 201 um from their
pins; the FF timing model's late clock-to-output is about 8 ps optimistic
(largest arc difference 8.1 ps, record 12).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, with the aging grade | 909 ps | setup slack +31.6 ps, TNS 0, both modes | 12 |
| hold at FF, grade on clock cells | at least 0 | +10.5 ps, both modes | 12 |
| instances, synthesized | about 78,000 (ceiling 156,000) | 77,757 (77,742 cells and 15 macros) | 12 |
| transition at SS | 90 ps data, 60 ps clock | met, all 13 electrical items | 12 |
| clock insertion at SS | at most 380 ps | 272.0 ps max (300.7 with derates), skew 25.6 ps | 12 |
| non-leaf clock wire below M5 | none beyond pin access | 0.00 um (20.5 um in 544 pin-access stubs) | 12 |
| SLVT share | at most 32% | 5.2% of 114,320 instances | 12 |
| outline | 1.5:1, 60% starting utilization; at most 30,005 um2, aspect 1.49 to 1.51 | 211.95 x 141.48 um (29,987 um2, 1.498), 59.9% (69.6% routed) | 12 |
| edges | inputs west, outputs east, clock and scan south | 881 west, 471 east, 26 south | 12 |
| signal layers | M1 to M7, grid on M8 and M9 | signals on M2 to M7, supply pins on M9 | 12 |
| static IR drop | at most 2% per rail | VDD 1.39%, VSS 1.48% | 12 |
| scan | full scan, 12 chains, 100 MHz shift | 12 chains of 927 to 928 flops, shifted on the routed netlist | 12 |
| throughput | 6 instructions, 12 reads, 8 completions a cycle | 6.000 instructions, 12.000 reads and 5.629 completions a cycle in the workload run, no stall of its own | bench |
| lookup latency | at most 5 cycles | 4 | bench |
| recovery latency | at most 4 cycles | 3 | bench |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 12 |
| hold cells (no limit) | | 3,045, from 6,639 in run 08 | 10 |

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
cases of the project's own view and SRAM-view checks.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off with `--record`, the project's own checks (`make checks`: clock
layers, Vt mix, clock insertion and skew, utilization, scan shift, four-state
reset) and builds and checks the hand-off views (`make views views-check
views-arcs`). It fails when the verdict is not SIGNOFF PASS or an own check
fails, after running them all. `SIGNOFF_JOBS` (default 6, as in record 12) sets sign-off's
cores: with six, the port audits of the two modes run side by side and the
whole command took 3 h 09 min from an empty build folder (record 12); with
two they ran one after the other and the sign-off run alone took 5 h 35 min
(record 08). Results go to `build/`, which the Makefile links to
`/var/cache/buncrana-cru/build`. A stage reruns only when the content of its
inputs changes. `make bench` runs the testbench alone, with the checks inside
the unit that sign-off's runs leave out.

## Tools

The project needs the sign-off command `signoff` (its verdict is the
project's sign-off), OpenROAD, KLayout, Verilator, Python 3, ImageMagick and
GNU make. The synthesis, place-and-route, simulation and equivalence tools,
their versions and which step each runs are described in `tools/README.rst`,
which is the only place that names them.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and power grid
- `doc/interface.rst`: ports, registers and cycle rules
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/release-notes.rst`: what changed since RTL freeze
- `runs/runs.rst`: the run table, with one record per run
