Buncrana-CRU integration notes
==============================

``cru`` is delivered as one hardened block on ASAP7 for each of the eight
application cores. Its west edge faces the core's decode and scheduler, its
east edge faces the map table and allocator, and it runs on the core clock at
833 ps (1.2 GHz) from release 1.3. The same layout is also signed off at 909 ps
(1.1 GHz), so that release 1.3 can replace release 1.2 in either chip with the
same outline, pins and cycle behaviour at every port. Only the timing views
change. The layout described here is release 1.3 with two fixes (record 26),
laid out anew from synthesis (record 27):
each lane of the free-register picker starts its search above its last pick,
so the order in which ``fr_*`` returns registers differs from release 1.2's
while every other output keeps its cycle behaviour, and the clock nets that
feed the clock gates are held to M5 to M7. These notes cover what you need to place it, connect it and time it in
the chip. Its behaviour at the ports is specified in *Buncrana-CRU
interface*, and its design in *Buncrana-CRU specification*. Every figure below
names the run in ``runs/`` that measured it. Figures that rest on the
typical-only SRAM views are estimates.

Views
-----

You build the views from the routed layout with ``make
views``, which writes them to ``build/views``. ``make signoff`` builds them
too, after the whole sign-off runs and the project's checks. The views of
releases 1.1 and 1.2 are built from their release commits. A view is made again only when its
inputs change, and the set takes about half a minute once the layout is
routed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``cru.gds``
     - The routed layout with the kit's standard cells merged. The kit ships
       no layout for its SRAM macros, so the 15 macros are left as references
       by cell name for the chip to resolve.
   * - ``cru.lef``
     - The abstract: the outline, the signal pins on their edges, VDD and VSS
       on M9, and obstructions on M1 to M8 over the whole block.
   * - ``cru_1200_SS.lib``, ``cru_1200_FF.lib``, ``cru_1100_SS.lib``,
       ``cru_1100_FF.lib``
     - Timing models in ``func`` mode at the 1.2 GHz and the 1.1 GHz grade,
       each written in a session with only its own grade and corner loaded,
       on the routed parasitics and without the input driver of the
       constraints. SS carries the aging grade's slow derates and FF its hold
       derate on clock cells. Use the pair of the clock your chip runs.
   * - ``cru.v``, ``cru.spef``
     - The scan-inserted netlist of the routed block and its parasitics. The
       kit has one extraction set.
   * - ``cru_1200_func.sdc``, ``cru_1200_shift.sdc``, ``cru_1100_func.sdc``,
       ``cru_1100_shift.sdc``
     - The constraints of each grade and mode as applied to the routed block
       at SS, with the clock propagated: ``func`` at 833 ps or 909 ps, and
       ``shift`` at 10 ns with ``scan_en`` held high.
   * - ``aging.tcl``
     - The grade script: the derates, transition limits and clock layer rule
       with which the block was signed off. Apply it whenever you time the
       block or a model of it.
   * - ``reports/``
     - The clock-layer report, the Vt mix, the utilization and the clock
       insertion and skew at every corner, from ``make checks``.
   * - ``MANIFEST``
     - Every file above with its size, its SHA-256 and its origin.

The first line of each text view names the commit (marked ``-dirty`` if the
work tree held changes) and the key of the routed layout that made it. GDS has
no comments, so the origin of ``cru.gds`` is given in the manifest only.

``make views-check`` holds the abstract to the routed DEF and to the RTL's
ports (outline, pin names, directions, layers and edges), confirms that VDD
and VSS lie on M9 and that M1 to M7 are blocked, and confirms that each model
has setup and hold arcs at every input and a clock-to-output arc at every
output. ``scan_en`` has no arcs in the models, because ``func`` mode holds it
low. ``make views-cases`` runs the same check on small broken views and shows
that it fails on each of them.

``make views-arcs`` times each model in a wrapper against the routed block
at six inputs and six outputs, with the same constraints and the grade. The
figures below are from record 27 and are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - arc, model less block
     - SS
     - FF
   * - setup and hold at six inputs
     - 0.0 ps
     - 0.0 ps
   * - clock to output, late, at six outputs
     - +2.0 to +2.8 ps
     - -7.7 to -6.9 ps
   * - clock to output, early, at six outputs
     - -0.3 to 0.0 ps
     - -0.2 to -0.1 ps

The model writer puts the derates into the setup and hold arcs but not into
the clock-to-output arcs, which take the derates of your session. The late
clock-to-output arcs at FF are about 8 ps optimistic, because the grade
derates the block's clock tree by 1.113 at FF, where the model's arc takes
the data derate of 1.05. Judge output paths at SS, and leave that much at FF.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edge
     - ports, from south to north or from west to east
   * - west
     - 881 inputs. ``sch_read_*`` and ``sch_done_*`` in the south (13.8 to
       27.7 um), then the source and destination tags and their valids
       (29.7 to 80.3 um), then ``core_rst_n``, ``ren_valid``, ``ren_csr``,
       ``sch_br_valid`` and the slot valids (about 80 um), and ``ren_pc``,
       ``ren_hist``, ``ren_branch``, ``sch_br_mispredict`` and
       ``sch_br_token`` in the north (87 to 131 um)
   * - east
     - 471 outputs. ``rc_map`` and ``rc_pc`` over the south half (2.1 to
       77.6 um), with ``fr_*`` among them (50.6 to 68.2 um), then
       ``ren_stall``, ``vd_valid`` and the ``vd_br_*`` fields in the north
       (78 to 123 um)
   * - south
     - ``core_clk`` at the middle (106.0 um), ``scan_en`` at 57.2 um, and
       ``scan_in[i]`` and ``scan_out[i]`` 2 um apart under the middle of the
       i-th twelfth of the core (8.8 um for chain 0, 17.7 um apart)
   * - top (M9)
     - VDD and VSS

Every pin stands where release 1.2 has it, on the same layer and with the
same size: ``make abstract-compare`` holds the abstract to
release 1.2's pin table (``doc/abstract_1.2_pins.tsv``) and names no moved
pin. Within each range the fields are interleaved to shorten the wires; the
exact positions are in the LEF. The block uses M1 to M7 for
signals and M8 and M9 for its grid. Do not route chip signals over it.

Port budgets
------------

The block's constraints count every port delay from the mean clock arrival at
its registers. Your side of each path must fit in the delay below, with a
``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output. The budgets
keep their share of the period at each grade. In shift mode the same budgets
hold against the 10 ns shift clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - late, 1.2 GHz
     - late, 1.1 GHz
     - early, both
   * - ``ren_*`` inputs, ``core_rst_n``, ``scan_en``, ``scan_in``
     - 376 ps
     - 410 ps
     - 0 ps
   * - ``sch_*``
     - 458 ps
     - 500 ps
     - 0 ps
   * - every output
     - 334 ps
     - 365 ps
     - 0 ps

The mean arrival that the budgets count from is the mean insertion to the
block's flops in the table under Clock. Every data input is captured by one
register and every output leaves one register, through repeaters alone
(``make port-paths``). ``core_rst_n`` is the one exception: it gates 25
registers, each through its own AND gate. The output registers of
``ren_stall`` and ``vd_*`` sit up to 204 um from their pins and the input
registers of ``ren_dst_old`` up to 177 um (``make port-paths``, record 27). Their paths close at 833 ps (at SS, +89.1 ps on the
worst output path and +76.9 ps on the worst ``ren_dst_*`` input path in the
flow's timing, record 24; every port path passes in sign-off, records 25
to 27), so
no pin and no register was moved for them.

Clock
-----

``core_clk`` is the only clock, in both modes. Inside the block a trunk on M5
to M7 carries it from the south pin up the middle to a central point, and an
H-tree on M5 to M7 spreads it to regions whose leaf trees reach the
registers. Clock gates at the head of register groups stop the clock of
most flops while their group cannot change (9,055 of 10,845 behind 426
gates, record 27), and the nets that feed the gates are held to M5 to M7 like the
rest of the distribution. The macros take their clock 4 to 8 ps ahead of
the flops' mean, which needs nothing from you. Clock nets inside the block are held to 60 ps of transition at SS, and
the pin must be driven with a slope inside that limit. The figures below are
on the routed parasitics of the layout (``make clock-tree``,
record 27), without derates and, in the second column, with the constraints'
derates. The clock tree does not depend on the grade.

.. list-table::
   :header-rows: 1
   :widths: 12 34 24 14 16

   * - corner
     - flop insertion min / mean / max
     - mean / max with derates
     - flop skew
     - macro mean
   * - SS
     - 232.1 / 250.2 / 270.8 ps
     - 276.3 / 299.2 ps
     - 38.7 ps
     - 242.2 ps
   * - TT
     - 172.9 / 187.5 / 202.2 ps
     - 196.9 / 212.3 ps
     - 29.3 ps
     - 182.0 ps
   * - FF
     - 139.4 / 152.0 / 165.3 ps
     - 167.4 / 181.7 ps
     - 25.9 ps
     - 147.5 ps

The skew across all flops at SS, 38.7 ps, is above the tree builder's 30 ps
bound (33.6 ps in record 26, 41.3 ps in release 1.3, 32.4 ps in release 1.2). In release 1.3 it was
traced flop by flop (record 24): its early end was reader counts whose pair
gates drive their flops directly, and its late end ``ren_dst_old`` port
registers hung straight on a region tap. The 1,372 registers on port paths,
which the port budgets count from, stay within 22.9 ps of their mean arrival
at SS (bound 30 ps), and sign-off's port skew is 22.9 ps.

The specification caps the insertion at 380 ps at SS. Balance the core's
other units to the mean insertion of this table at each corner.

Hold margin
-----------

The block meets hold at FF with 9.6 ps to spare in both modes and at both
grades (record 27, sign-off timer, with the grade's 1.113 derate on clock
cells and 8 ps of uncertainty). Keep a margin of your own at the top as well. Timed flat, with
the chip's wires and clock around it, hold inside a block of this kind was 4
to 6 ps worse than on the block alone, and a timing model's clock-to-output
at FF is about 8 ps optimistic (see Views). Every input path from a port was
padded for a least outside delay of 0 ps at the mean clock arrival, so a
chip path that arrives earlier than the mean needs its own hold repair.

Reset
-----

``core_rst_n`` is active low and synchronous to ``core_clk``, and it is timed
like the ``ren_*`` inputs. The block has no reset synchronizer, so you must
deliver it already synchronized. Let R be the first cycle with ``core_rst_n``
low at the pin and E the first cycle with it high again.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - what you see
   * - R
     - Nothing transfers on any port.
   * - R+1 to E
     - ``ren_stall`` is high, and every other output is low from R+2 on.
   * - E
     - The scheduler pipes transfer again. No bundle transfers, because
       ``ren_stall`` is still high.
   * - E+1
     - ``ren_stall`` falls unless the throttle holds it, and the first bundle
       can transfer.
   * - E+2 on
     - Registers 32 to P-1 come back on ``fr_*``, up to six a cycle, each
       exactly once (296 registers, 50 cycles at 328 while no other register
       is freed).

After reset the block assumes the identity map (architectural register ``r``
in physical register ``r``), so reset it only together with the core's
rename stage, scheduler and register allocator, and start the allocator empty. The exact
rules are in *Buncrana-CRU interface*, section Reset.

Scan
----

The block is fully scanned in 12 chains, from ``scan_in[i]`` to
``scan_out[i]``. Hold ``scan_en`` high while you shift and low in functional
operation. Shift runs at up to 100 MHz on ``core_clk``. The clock gates are
open while ``scan_en`` is high. The SRAM macros are not in the chains and have
no test logic in this block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - chains
     - scan flops
   * - 0, 4 and 8
     - 903 each
   * - 1 to 3, 5 to 7, 9 to 11
     - 904 each

The scan flops (``SDFH*``) feed the chain from their inverting output, so a
chain inverts the shifted data once for each flop. A bit leaves each chain
of 904 flops as it entered, and each chain of 903 flops inverts it. The
layout after release 1.3 was made anew, so placement stitched the chains
again: their lengths and order differ from release 1.3's (900 and 901
flops), and test patterns must be generated again from this netlist. The
chain order comes with the scan-inserted netlist. ``make scan-shift`` shifts
random data through every chain of the routed netlist and compares it with
the expected bits (record 27).

Configuration
-------------

The five configuration registers (weak threshold, stall limit, forced
interval, estimator flush and, from release 1.2, stall release) are written
in band, as a CSR write in slot 0 of a rename bundle with ``ren_csr`` high.
Send a CSR write only with no older instruction in flight. The new value then
applies to the bundle's own slots and to every later bundle, and no older
bundle sees it. After reset every register holds its reset value and a flush
of the estimator runs. The registers, their values and the flush timing are
in *Buncrana-CRU interface*, section Configuration registers.

The stall release (register 4, value bits 7:0, reset 255) sets the level at
which a throttle stall drops. Once ``ren_stall`` has risen because the
unprotected weak branches exceed the stall limit, it stays high until their
number has fallen to the lower of the stall limit and the stall release. To
use it, write register 4 with a value below the stall limit, for example 8
with the reset limit of 16, so that a stall lasts until half of the
unprotected branches have resolved. Writing it in the same quiet window as the
limit, in either order, is enough. Software that never writes register 4, or
writes it at or above the limit, gets release 1.1's throttle cycle for cycle.
Release 1.1 ignores a write to register 4, so the same boot code runs on both
releases.

Power
-----

Connect the chip grid to the VDD and VSS pins on M9, across the whole block.
The block holds its static drop to at most 2% per rail, measured from those
pins. The drop analysis uses the specification's macro power, 2.0 mW per
128x64, 0.8 mW per 32x46 and 3.0 mW per 64x256 macro (23.4 mW for the 15
macros), and not the placeholder power in the kit's SRAM views, which sign-off
reads through copies without it. The drop of the chip grid down to the pins
adds to that figure, so the chip's own budget must leave room for it.

Power at TT with the activity of the testbench's workload run at 833 ps, on
the routed parasitics of the layout (sign-off's power step, split by
``scripts/power_classes.py``, record 27), is below. At 909 ps the same
layout draws 51.4 mW (record 27), and release 1.3 drew 51.1 mW. The macros'
figures are the specification's, and the cells' figures leave out glitches,
because the activity comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - group
     - instances
     - power at 1.2 GHz
   * - flops
     - 10,845
     - 11.0 mW
   * - clock tree buffers and clock gates
     - 822
     - 6.6 mW
   * - logic, with the repair buffers and port buffers
     - 85,547
     - 12.3 mW
   * - hold cells
     - 4,919
     - 0.5 mW
   * - SRAM macros (specification, and the nets they drive)
     - 15
     - 23.5 mW
   * - all
     - 102,148
     - 53.9 mW, of which 0.41 mW leakage

What rests on typical-only views
--------------------------------

The kit's SRAM macros have typical views only. Sign-off times them at every
corner with an extra 5% of derate on top of the cells' 5% (10%, and 1.166
late at SS with aging), and the paths into and out of them, their hold at FF,
the macro power and the drop near them are therefore estimates. The macros'
own layout is not in the GDS.

What the core must guarantee
----------------------------

The block relies on the rules in *Buncrana-CRU interface*, section Rules the
core keeps, and its testbench treats a break of any of them as an error. The
ones that shape the core's design are these:

* a branch completes no earlier than it resolves,
* the scheduler drains the readers of every squashed instruction on the read
  pipe,
* every bundle transferred up to an ``rc_valid`` cycle is treated as squashed,
* the register allocator starts empty after reset,
* a configuration write is sent only with no older instruction in flight,
* from cycle E of a reset on, the scheduler sends nothing for an instruction
  renamed before the reset.

Open items
----------

The layout is signed off at both grades (record 27), and every figure in
these notes is of that layout unless it names another run.
``signoff/pending`` lists no open item. The release 1.2 outline, held for
the drop-in, is filled to 60.5% at the floorplan, within the project's
check (the specification's 60%, with 0.5 points) by 4.1 um2.

Noted, and not open:

* The worst setup paths at 833 ps are the squash walk's row choice in the
  reclaim unit (``reclaim.walk_pending_q``; on record 24's first layout the
  path ran through a chain of nine ``AO331`` cells),
  with +15.7 ps at SS in sign-off (record 27). A prefix form of that choice
  would remove the chain without a change at any port; it was not made
  (record 24).
* The spread of flop insertion at SS is 38.7 ps, above the tree builder's
  30 ps bound (see Clock). The port-path registers stay within 22.9 ps of
  their mean.
* The scan chains are stitched anew, and three of them invert (see Scan).
* Survivors of sign-off's mutant step are release 1.2's: the W2 region
  filter's bound, which is equivalent, and two that the project's reset check
  kills (28 of 30 caught and 19 of 20 in control, record 27). The 11
  hand-made mutants of the stall release are caught (``make hand-mutants``).
* The differential simulation compares the RTL with release 1.2's on every
  output but ``fr_valid`` and ``fr_tag``, whose order of returns changed; it
  exercises no scan shift, and it treats data on an output whose valid is
  low as a mismatch.
* The induction proof of the checkpoint ring against its form before its
  registers moved into their blocks does not close (``make
  module-equiv-proof``); the map's and the zero flags' proofs close.
* Sign-off's RTL check compares 1,640 of 35,233 points (the reader deltas) on
  random cycles rather than proving them.
* Sign-off's DRC judges a sample of the die's windows (66 of 330) and leaves
  out the rules that stock blocks also break.
* The output registers of ``ren_stall`` and ``vd_*`` sit up to 201 um from
  their pins, and the ``ren_dst_old`` input registers up to 173 um (see Port
  budgets).
* The setup and slew repair buffers (8,572 and 8,163, 3.7 mW and 3.5 mW at
  1.2 GHz) were not traded against threshold swaps or sizing in a run of
  their own.
* The late clock-to-output arcs of the FF models are about 8 ps optimistic
  (see Views).
* Paths through the SRAM macros, and the macros' power, rest on their
  typical-only views and the specification's macro power: sign-off notes
  them as estimates.
