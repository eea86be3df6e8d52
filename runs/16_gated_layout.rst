Run 16: layout of the gated netlist
===================================

The netlist of release 1.1 gates the clocks of about 4,800 more registers
(reader counts, the ring's per-checkpoint counts and the shadow map) through
304 new ``ICGx1`` gates. Synthesis gives 79,834 cells, 11,128 of them
registers, and the floorplan starts at 60.7% utilization. Run 16 lays it out
with the flow of run 15 (run G, commit 02d8ea7) and then with two changes
at placement (run H, commit 5b3009c, and run K, commit 7d2c89a). All runs
use the build folder ``build-pd2`` and the same synthesized netlist.

How the figures were taken
--------------------------

The figures are taken as in run 15. Slack comes from each stage's log (SS
with the grade for setup, FF for hold). Counts, cell area and power were read
from each stage's saved database by a separate script, which is not part of
the repository. It counts standard cells other than fill and taps, groups the
repair cells by their name prefix (``rebuffer``, ``load_slew``, ``hold``) and
reports power with OpenROAD's ``report_power`` at TT, with an input activity
of 0.1. Stages 10 and 11 are timed on their extracted SPEF, and the earlier
stages on placement estimates. Logic and clock power is the sum of the
sequential, combinational and clock groups, without the macros. At 7_place
the clock is ideal, so hold and power there cannot be compared with later
stages.

Clock slew at the channel flops
-------------------------------

Run B of run 15 left 7 ``CLK`` pins of ``reclaim.close_alloc_q`` over the
60 ps clock slew limit. On the gated netlist no run has a pin over any
limit in the routed repair report. At SS on the flow's extraction, the worst
of the 328 ``close_alloc_q`` clock pins is at 45.3 ps in run G, 46.3 ps in
run H and 45.8 ps in run K, and the worst register clock pin is at 46.7 ps,
46.9 ps and 46.4 ps. The leaf trees are built anew on the gated netlist,
and how the leaf net at the mouth of the vector banks' channel changed was
not traced. The channel blockages were left as they are (50% density on
channels under 15 um).

Full adders at SLVT before slew repair
--------------------------------------

The kit has one full adder, ``FAx1``, and its outputs break the 90 ps limit
even on nets of a micrometre or two, so repair can only buffer them.
Placement now gives the SLVT flavour to every adder with an output over the
limit on the global placement, before the first slew repair (commit
5b3009c). On the gated netlist 3,321 adders are swapped. The placement log
then shows:

.. list-table::
   :header-rows: 1

   * - placement step
     - run G
     - run H
   * - slew violations found by the first repair
     - 10,393
     - 7,753
   * - buffers inserted for slew, in nets
     - 13,850 in 10,048
     - 11,590 in 7,788
   * - setup repair, buffers inserted and removed
     - 11,030 and 4,767
     - 9,911 and 3,984
   * - setup WNS after placement
     - +57.8 ps
     - +48.6 ps

The swap costs hold. The clock-tree stage finds 1,486 ends that miss hold
against 1,189, and the routed layout has 3,998 hold cells against 3,457.
The net gain is 1,955 instances, 118 um2 and 0.4 mW. SLVT rises from 10.4%
to 11.1% of the cells.

Scan flops sized before slew repair
-----------------------------------

In run H, 871 of the slew buffers at placement are driven by the ``QN`` of
an ``SDFHx1``. The list of cells kept out of synthesis bars every scan flop,
so repair cannot size a scan flop and buffers its output instead. Placement
now sizes each ``SDFHx1`` whose output breaks the limit on the global
placement, to ``SDFHx2``, or to ``SDFHx3`` above 1.5 times the limit
(commit 7d2c89a). On the gated netlist 762 flops are sized. The first slew
repair then finds 6,986 violations instead of 7,753 and inserts 11,161
buffers instead of 11,590. The routed layout of run K has 380 fewer
instances than run H, 23 um2 less cell area and 0.7 mW less power, with
102 more hold cells.

Results
-------

.. list-table:: Run G (commit 02d8ea7)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - setup TNS
     - instances
     - setup buffers
     - slew buffers
     - hold cells
     - cell area (um2)
     - logic and clock power
   * - 7_place
     - +57.8 ps
     - ideal clock
     - 0
     - 101,948
     - 9,850
     - 11,064
     - 0
     - 12,962.5
     - 44.4 mW
   * - 8_cts
     - +21.3 ps
     - +7.2 ps
     - 0
     - 105,153
     - 9,721
     - 11,345
     - 2,472
     - 13,330.4
     - 66.4 mW
   * - 9_global_route
     - +17.2 ps
     - +8.5 ps
     - 0
     - 106,367
     - 9,721
     - 11,575
     - 3,456
     - 13,401.4
     - 66.6 mW
   * - 10_route
     - +27.2 ps
     - +8.2 ps
     - 0
     - 106,367
     - 9,721
     - 11,575
     - 3,456
     - 13,401.4
     - 67.6 mW
   * - 11_eco
     - +27.3 ps
     - +8.2 ps
     - 0
     - 106,368
     - 9,721
     - 11,575
     - 3,457
     - 13,400.8
     - 67.6 mW

.. list-table:: Run H (commit 5b3009c)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - setup TNS
     - instances
     - setup buffers
     - slew buffers
     - hold cells
     - cell area (um2)
     - logic and clock power
   * - 7_place
     - +48.6 ps
     - ideal clock
     - 0
     - 99,362
     - 9,197
     - 9,050
     - 0
     - 12,795.5
     - 44.1 mW
   * - 8_cts
     - -61.9 ps (clock-gate enables)
     - +5.9 ps
     - -91.1 ps
     - 103,025
     - 9,100
     - 9,358
     - 2,866
     - 13,205.2
     - 66.0 mW
   * - 9_global_route
     - +14.8 ps
     - +8.2 ps
     - 0
     - 104,413
     - 9,100
     - 9,614
     - 3,998
     - 13,283.1
     - 66.2 mW
   * - 10_route
     - +37.8 ps
     - +7.9 ps
     - 0
     - 104,413
     - 9,100
     - 9,614
     - 3,998
     - 13,283.1
     - 67.1 mW
   * - 11_eco
     - +37.8 ps
     - +7.9 ps
     - 0
     - 104,413
     - 9,100
     - 9,614
     - 3,998
     - 13,283.1
     - 67.1 mW

.. list-table:: Run K (commit 7d2c89a)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - setup TNS
     - instances
     - setup buffers
     - slew buffers
     - hold cells
     - cell area (um2)
     - logic and clock power
   * - 7_place
     - +38.8 ps
     - ideal clock
     - 0
     - 98,866
     - 9,052
     - 8,715
     - 0
     - 12,767.3
     - 44.1 mW
   * - 8_cts
     - -53.9 ps (clock-gate enables)
     - +6.0 ps
     - -104.4 ps
     - 102,425
     - 8,960
     - 8,984
     - 2,762
     - 13,170.1
     - 65.3 mW
   * - 9_global_route
     - +13.4 ps
     - +9.2 ps
     - 0
     - 104,031
     - 8,960
     - 9,254
     - 4,098
     - 13,259.9
     - 65.5 mW
   * - 10_route
     - +29.0 ps
     - +8.3 ps
     - 0
     - 104,031
     - 8,960
     - 9,254
     - 4,098
     - 13,259.9
     - 66.4 mW
   * - 11_eco
     - +29.0 ps
     - +8.3 ps
     - 0
     - 104,033
     - 8,960
     - 9,254
     - 4,100
     - 13,259.7
     - 66.4 mW

In runs H and K the clock-tree stage misses setup at the enables of the
``capture_gate`` clock gate and one of its copies (``capture_gate.gate_153``
at -74.2 ps before repair in run H, -62.7 ps in run K). A gate copy is
clocked beside its region's tap, ahead of the registers it feeds, so its
enable has less time than a register's D pin. Repair at that stage changes only the cells of failing paths and did
not close it. Global routing repair did, in run H in 53 resizes (-101.4 ps
to +14.8 ps). Routed power is 66.4 mW in run K, 67.1 mW in run H and
67.6 mW in run G. Split into sequential, combinational and clock power,
that is 25.4, 32.4 and 8.6 mW in run K against 25.3, 33.8 and 8.5 mW in
run G.

Run K against the targets
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run K
     - target
   * - instances without fill and taps
     - 106,368
     - 104,033
     - at most 100,000
   * - cell area
     - 13,400.8 um2
     - 13,259.7 um2
     - at most 12,900 um2
   * - logic and clock power (TT, activity 0.1)
     - 67.6 mW
     - 66.4 mW
     - as low as possible
   * - setup WNS at SS, flow
     - +27.3 ps
     - +29.0 ps
     - at least +10 ps
   * - hold WNS at FF, flow
     - +8.2 ps
     - +8.3 ps
     - at least +5 ps
   * - router violations
     - 0
     - 0
     - 0
   * - ``make check-flow``
     - PASS
     - PASS
     - PASS
   * - ``make clock-layers``, non-leaf wire below M5
     - 17.81 um in 459 pin-access stubs, PASS
     - 18.50 um in 495 pin-access stubs, PASS
     - pin access only
   * - ``make vt-mix``, SLVT share
     - 10.4%, PASS
     - 10.9%, PASS
     - at most 32%
   * - ``make utilization``
     - FAIL (floorplan 60.7%)
     - FAIL (floorplan 60.7%)
     - floorplan within 0.5 points of 60%
   * - ``make clock-tree``, insertion at SS
     - not finished
     - 273.7 ps, PASS
     - at most 380 ps
   * - ``make clock-tree``, port-path registers from the mean arrival at SS
     - not finished
     - 25.3 ps
     - within 30 ps
   * - ``make scan-shift``
     - not run
     - PASS, 12 chains of 927 or 928 flops, 0 wrong bits
     - PASS

Across all 11,128 flops, ``make clock-tree`` reads an insertion spread
(maximum less minimum) of 40.3 ps at SS, 30.4 ps at TT and 25.4 ps at FF.
The check bounds only the registers on port paths, and those pass. The
spread over the whole tree at SS is wider than the tree builder's 30 ps
bound, and that was not looked into.

What else was tried
-------------------

* Setup repair at placement by sizing and threshold swaps alone
  (``-sequence size,swap,vt_swap``), followed by a repair of the failing
  paths alone with a 20 ps margin. Placement ended at 93,466 instances but
  at -30.1 ps (TNS -336 ps), because the repair of the failing paths
  stalled at -9.2 ps on ``ren_stall`` and the last slew repair took more.
  Run 09 saw such a repair fail after the clock tree, so this was not taken
  further.
* Swapping the adders from 80 ps instead of 90 ps, together with letting
  repair size the scan flops (``unset_dont_use`` on the larger ``SDFH``
  sizes). It swapped 4,945 adders and cut the slew buffers at placement by
  781, but setup repair then inserted 11,835 buffers instead of 9,911, and
  placement ended at 100,414 instances against run H's 99,362. The run was
  stopped after placement.
* Letting repair size the scan flops, with the 90 ps adder swap. The first
  slew repair found the same 7,753 violations as in run H, so repair did not
  size the flops for slew. Setup repair's sizing pass ended at -90.3 ps
  instead of -56.8 ps and inserted 11,354 buffers. Only placement was run.
  Sizing the flops by hand (run K) replaced it.
* Power recovery at placement (``repair_timing -recover_power 100
  -setup_margin 25`` after setup repair), on run K's global placement, as a
  placement stage alone. It resized 10,084 cells, 6,916 of them to another
  threshold, and took SLVT from 10.9% to 8.1%. Setup rose from +38.8 ps to
  +40.7 ps, cell area from 12,767 um2 to 12,773 um2, and the placement
  estimate of logic and clock power fell from 44.1 mW to 43.9 mW, almost
  all of it leakage. That is too little to change the flow for, and its
  effect on hold cells was not measured.
* Power recovery in the routed repair's first round, with a 12 ps setup
  margin, on run H's routed layout. It resized 10,804 cells for 0.9% of cell
  area and 14.2 ps of setup slack, but left one end at -1.0 ps, and the
  round was taken back. Nothing was committed.

What failed or went unchecked
-----------------------------

* Run K misses the instance target (104,033 against 100,000) and the cell
  area target (13,260 um2 against 12,900 um2). Slew buffers (9,254), setup
  buffers (8,960) and hold cells (4,100) remain the largest groups. Of the
  9,614 slew buffers in run H, 1,166 are driven by ``SDFHx1`` outputs, 938
  by SLVT adders on long nets, 1,169 by LVT and RVT adders under the swap's
  threshold and 2,142 by other slew buffers.
* ``make utilization`` fails on runs G and K at the floorplan: the gated
  netlist starts at 60.7%, against 60% within half a point. That figure
  comes from synthesis, not from layout.
* Hold cells were not studied beyond their endpoints. In run G, 1,070 of the
  hold chains end at ``D`` pins and 151 at ``SI`` pins. In run H the gated
  and the ungated scan flops see the same clock arrival at FF on the
  placement estimate (medians 172.3 ps and 173.9 ps, both within 162 ps to
  185 ps), so the gated branches are not late as a group. The worst hold
  paths at the clock-tree stage run between neighbouring ring registers,
  whose clocks read 140 ps at launch and 176 ps at capture once the grade's
  early and late derates are applied. Where the hold cells go in detail,
  and whether a shallower tree would spare some, was not checked.
* Power recovery at global routing and a smaller hold margin were not
  tried. The adder swap and the flop sizing cost 541 and 102 hold cells,
  because faster cells also speed up the short paths.
* Sign-off was not run. Equivalence was not run on any of the layouts.
