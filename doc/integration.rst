Buncrana-CRU integration notes
==============================

``cru`` is delivered as one hardened block on ASAP7 for each of the eight
application cores. Its west edge faces the core's decode and scheduler, its
east edge faces the map table and allocator, and it runs on the core clock at
909 ps. These notes cover what you need to place it, connect it and time it in
the chip. Its behaviour at the ports is specified in *Buncrana-CRU
interface*, and its design in *Buncrana-CRU specification*. Every figure below
names the run in ``runs/`` that measured it. Figures that rest on the
typical-only SRAM views are estimates.

Views
-----

You build the views from the routed layout of release 1.2, the ECO layout,
with ``make views``, which writes them to ``build/views``; ``make views
VIEW_RELEASE=1.1`` builds release 1.1's into ``build/views_1.1``. ``make signoff`` builds them too, after the whole
sign-off run and the project's checks. A view is made again only when its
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
   * - ``cru_SS.lib``, ``cru_FF.lib``
     - Timing models in ``func`` mode, each written in a session with only its
       own corner loaded, on the routed parasitics and without the input
       driver of the constraints. SS carries the grade's slow derates and FF
       its hold derate on clock cells.
   * - ``cru.v``, ``cru.spef``
     - The scan-inserted netlist of the routed block and its parasitics. The
       kit has one extraction set.
   * - ``cru_func.sdc``, ``cru_shift.sdc``
     - The constraints of each mode as applied to the routed block at SS, with
       the clock propagated: ``func`` at 909 ps, and ``shift`` at 10 ns with
       ``scan_en`` held high.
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
figures below are from record 22, on release 1.2's layout.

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
     - +2.4 to +3.5 ps
     - -7.9 to -7.3 ps
   * - clock to output, early, at six outputs
     - -0.2 to 0.0 ps
     - -0.2 to 0.0 ps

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

Within each range the pin placer interleaves the fields to shorten the
wires; the exact positions are in the LEF. The block uses M1 to M7 for
signals and M8 and M9 for its grid. Do not route chip signals over it.

Port budgets
------------

The block's constraints count every port delay from the mean clock arrival at
its registers. Your side of each path must fit in the delay below, with a
``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output. In shift
mode the same budgets hold against the 10 ns shift clock, and ``sch_*`` has
500 ps there too.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ports
     - delay outside the block, late
     - least delay outside, early
   * - ``ren_*`` inputs, ``core_rst_n``, ``scan_en``, ``scan_in``
     - 410 ps
     - 0 ps
   * - ``sch_*``
     - 500 ps
     - 0 ps
   * - every output
     - 365 ps
     - 0 ps

The mean arrival that the budgets count from is the mean insertion to the
block's flops in the table under Clock. Every data input is captured by one
register and every output leaves one register, through repeaters alone
(``make port-paths``). ``core_rst_n`` is the one exception: it gates 25
registers, each through its own AND gate. The output registers of ``vd_*``
and ``ren_stall`` sit in the west half near their logic, up to 189 um from
their pins, so those outputs spend part of the 517 ps left inside the block
on wire; the input registers of ``ren_dst_arch``, ``ren_dst_new`` and
``ren_dst_old`` sit up to 173 um from theirs, in the same way (``make
port-paths`` on release 1.1's layout, record 20; the ECO of release 1.2
moved no cell). They meet their budgets with the rest of the block.

Clock
-----

``core_clk`` is the only clock, in both modes. Inside the block a trunk on M5
to M7 carries it from the south pin up the middle to a central point, and an
H-tree on M5 to M7 spreads it to regions whose leaf trees reach the
registers. Clock gates at the head of register groups stop the clock of
9,055 of the 10,809 flops while their group cannot change; the nine flops
that release 1.2 added run on the free clock. The macros take
their clock 7 to 14 ps ahead of the flops' mean, which needs nothing from
you. Clock nets inside the block are held to 60 ps of transition at SS, and
the pin must be driven with a slope inside that limit. The figures below are
on the routed parasitics of release 1.2's layout (``make clock-tree`` on the
ECO layout, record 22; every figure equals release 1.1's of record 20),
without derates and, in the second column, with the constraints' derates.

.. list-table::
   :header-rows: 1
   :widths: 12 34 24 14 16

   * - corner
     - flop insertion min / mean / max
     - mean / max with derates
     - flop skew
     - macro mean
   * - SS
     - 242.7 / 259.1 / 275.1 ps
     - 286.1 / 303.9 ps
     - 32.4 ps
     - 245.2 ps
   * - TT
     - 182.9 / 194.7 / 206.4 ps
     - 204.5 / 216.7 ps
     - 23.5 ps
     - 185.2 ps
   * - FF
     - 148.6 / 158.4 / 168.2 ps
     - 174.4 / 184.8 ps
     - 19.6 ps
     - 151.1 ps

The skew across all flops at SS is wider than in release 1.0.1 (25.6 ps)
and above the tree builder's 30 ps bound, and its cause was not traced.
The 1,370 registers on port paths, which the port budgets count from, stay
within 13.5 ps of their mean arrival at SS.

The specification caps the insertion at 380 ps at SS. Balance the core's
other units to the mean insertion of this table at each corner.

Hold margin
-----------

The block meets hold at FF with 7.7 ps to spare in both modes (record 22,
sign-off timer, with the grade's 1.113 derate on clock cells and 8 ps of
uncertainty). Keep a margin of your own at the top as well. Timed flat, with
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
       exactly once (296 registers, 50 cycles at 328).

After reset the block assumes the identity map (architectural register ``r``
in physical register ``r``), so reset it only together with the core's
rename stage and register allocator, and start the allocator empty. The exact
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
   * - 0 and 3 to 11
     - 900 each
   * - 1
     - 908: eight new flops of release 1.2 (the stall release register)
   * - 2
     - 901: one new flop of release 1.2 (the stall state)

The scan flops (``SDFH*``) feed the chain from their inverting output, so a
chain inverts the shifted data once for each flop. A bit leaves each chain
of an even length as it entered, and chain 2, of 901 flops, inverts it. In
release 1.1 every chain held 900 flops and none inverted. Release 1.2's ECO
stitched each new flop into the chain of the nearest flop on the free
clock, just ahead of it, rather than rebalancing the chains, because that
would have moved start cells' scan wiring across the block; the longest
chain takes 8 more shift cycles than release 1.1's. The chain order comes
with the scan-inserted netlist. ``make scan-shift`` (``make eco-checks`` for
the ECO layout) shifts random data through every chain of the routed
netlist and compares it with the expected bits (record 22: 1,832 cycles,
11,175 bits, no mismatch).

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

Power at TT with the activity of the testbench's workload run, on the
routed parasitics of release 1.2's layout (sign-off's power step, split by
``scripts/power_classes.py``, record 22), is below; release 1.1's was
51.167 mW (record 20). The macros' figures are
the specification's, and the cells' figures leave out glitches, because the
activity comes from a simulation without cell delays.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - group
     - instances
     - power
   * - flops
     - 10,809
     - 10.0 mW
   * - clock tree buffers and clock gates
     - 947
     - 6.7 mW
   * - logic, with the repair buffers and port buffers
     - 84,397
     - 10.7 mW
   * - hold cells
     - 3,405
     - 0.4 mW
   * - SRAM macros (specification, and the nets they drive)
     - 15
     - 23.5 mW
   * - all
     - 99,573
     - 51.2 mW, of which 0.23 mW leakage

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
* a configuration write is sent only with no older instruction in flight.

Open items
----------

Nothing is open in ``signoff/pending``. Release 1.2 is the ECO layout that
the Makefile builds on release 1.1's: its sign-off run with ``--record``
passed every check once its configuration named the patched synthesized
netlist (record 22), and ``signoff run --release`` ended in SIGNOFF PASS on
it, as did ``make signoff`` from a clean checkout (record 23). Every figure
in these notes is of that layout unless it names another run.

Noted, and not open:

* The stall state's setup path is the block's worst, +18.9 ps at SS, and
  ``ren_stall``'s is +29.1 ps; both start at the resolve pipeline's
  checkpoint IDs (record 22).
* The chains hold 900 to 908 flops and chain 2 inverts (see Scan).
* The two documents still word the end of an allocation-cap stall
  differently: *Buncrana-CRU interface* waits for a free ID and free rows,
  the specification's summary only for a free ID (*Buncrana-CRU design
  review*, finding E5). Release 1.2 leaves the cap as it was; the interface
  is the one to follow.
* Sign-off's mutant draw lands on no line of the release 1.2 patch, so 11
  hand-made mutants of the new logic run against the patched testbench
  (``make eco-mutants``). One, the allocation cap's stall setting the stall
  state, survived the first run and is caught by a case added to the release
  test (record 22); in the rerun all 11 are caught (record 23).
* Survivors of sign-off's mutant step: the W2 region filter's bound, which is
  equivalent; and two that the project's reset check kills (28 of 30 caught
  and 19 of 20 in control, record 22). A tag copy's gate enabled in every
  cycle, a survivor in one run of record 20, was proved equivalent in record
  22's run.
* The induction proof of the checkpoint ring against its form before its
  registers moved into their blocks does not close (``make
  module-equiv-proof``); the map's and the zero flags' proofs close.
* The spread of flop insertion at SS is 32.4 ps (see Clock).
* Sign-off's DRC judges a sample of the die's windows (66 of 330 in record 22)
  and leaves out the rules that stock blocks also break.
* The output registers of ``vd_*`` and ``ren_stall`` sit up to 189 um from
  their pins, and the ``ren_dst_*`` input registers up to 173 um (see Port
  budgets).
* Paths through the SRAM macros, and the macros' power, rest on their
  typical-only views and the specification's macro power: sign-off notes
  them as estimates (record 22).
