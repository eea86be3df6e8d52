Run 15: setup repair margin and slew buffers
============================================

Release 1.0.1 places and routes 114,320 instances (without fill and taps)
in 13,576 um2 of cells. Of these, 21,599 are setup repair buffers from
placement (``rebuffer*``) and 10,204 are slew repair buffers (``load_slew*``).
Run 15 tries to take both counts down without losing setup at SS or hold at
FF. Every run below starts from the same synthesized netlist in a build
folder of its own. The 1.0.1 column is the flow of commit f67af0b run again,
and its routed layout matches the release layout (114,320 instances,
13,576.4 um2, 636,059 um of wire).

How the figures were taken
--------------------------

Slack comes from each stage's log (SS with the grade for setup, FF for
hold). The counts, the cell area and the power were read from each stage's
saved database by a separate script. It counts standard cells other than fill
and taps, groups repair cells by their name prefix, and reports power at TT
with an input activity of 0.1 on the routed wires of stage 10 or 11. Logic
and clock power is the sum of the sequential, combinational and clock groups.
The macros are left out. At 7_place the clock is ideal, so hold and power
there are not comparable with later stages.

Where placement margin goes
---------------------------

Setup repair at placement brings every endpoint to +44.6 ps. Endpoint by
endpoint on the 1.0.1 flow, the endpoints that had under 80 ps at placement
(216) lost this much slack in each later stage:

.. list-table::
   :header-rows: 1

   * - step
     - median loss
     - worst loss
   * - placement to clock tree (real skew and latency)
     - 16 ps
     - 57 ps (a snapshot bank address)
   * - clock tree to global routing estimate (1,274 ends under 80 ps)
     - 13 ps
     - 44 ps
   * - global routing estimate to extracted routes
     - 15 ps gained
     - 9 ps
   * - placement to routed repair, all told
     - 14 ps
     - 37 ps

The later stages repair only the cells of failing paths, and they did so
cheaply. At global routing, 70 resizes took 40 failing endpoints from -49 ps
to +13 ps. Placement therefore needs about 15 ps to 20 ps of margin on most
paths, not 44 ps.

Setup repair at placement
-------------------------

The placement log shows that the plain repair sizes every cell for slack and
area, then buffers in one pass (row ``2b``, 21,560 buffers). A setup margin
has no effect on this: ``-setup_margin 0`` gives the same netlist, and
``-setup_margin -1`` inserts 23,899 buffers for +43.0 ps. What changes the
count is the set of moves that the repair may use. Each row below is
placement alone, on the same global placement:

.. list-table::
   :header-rows: 1

   * - setup repair at placement
     - instances
     - cell area (um2)
     - setup WNS
   * - plain (1.0.1)
     - 110,845
     - 13,238
     - +44.6 ps
   * - ``-sequence size,swap,vt_swap``
     - 92,861
     - 12,637
     - -14.9 ps (TNS -189 ps)
   * - ``-sequence size,swap,unbuffer``
     - not read
     - not read
     - -111.7 ps
   * - ``-sequence size,swap,vt_swap,remap``
     - 98,700
     - 13,159
     - +46.2 ps
   * - ``-sequence size,swap,vt_swap,unbuffer``
     - 98,248
     - 12,656
     - +40.8 ps
   * - ``-sequence size,swap,vt_swap,unbuffer,remap``
     - 103,555
     - 13,155
     - +53.8 ps
   * - plain, then ``-recover_power 100 -setup_margin 15``
     - not read
     - 13,194
     - +31.7 ps

Threshold swaps are what closes timing, and rebuffering (``unbuffer``) keeps
the area down where rebuilding logic (``remap``) does not. Power recovery
after the plain repair gave up 13 ps of slack and no area, so it was not
used. Placement now repairs with ``size,swap,vt_swap,unbuffer`` (commit
49e9a04). It inserts 9,584 buffers and removes 4,371.

The first whole run with this change alone (run A) stopped in detailed
routing with 292 violations. Most of them lay at the pins of the first two
vector banks, in the 12 um channel between them (x = 105 um to 117 um,
y = 88 um to 104 um). The 1.0.1 flow already had its hardest spot there (535
violations after the fourth iteration, cleared later). Run A had about 100
more cells in each half of that channel after the clock tree, most of them
hold cells. The clock-tree stage found 1,539 ends that missed hold (TNS
-38.3 ns) against 1,022 (-26.0 ns) in 1.0.1, because sizing and threshold
swaps also speed up short paths. The router's own time limit and
off-track spreading left the same 292 violations.

Global placement now holds every channel narrower than 15 um between facing
macros to 50% density (commit 927c7d1, ``channel_width_max`` and
``channel_density`` in ``flow/config.tcl``). It finds 8 such channels. The
blockages are removed before legalization. The legalizer treats any blockage
as hard, and in a first try it moved cells out of the channels at a cost of
17% of wire length. With the blockages, run B routes clean.

Slew buffers on the full adders
-------------------------------

At global placement, 4,476 outputs of ``FAx1`` are over 90 ps. Most of them
drive a single input of the next adder. Sorted by net length and output:

.. list-table::
   :header-rows: 1

   * - adder output into the next adder's A, B or CI
     - net under 1 um, over 90 ps
     - net 1 um to 3 um, over 90 ps
     - net over 3 um, over 90 ps
   * - sum (``SN``)
     - 379 of 881
     - 875 of 1,104
     - 935 of 944
   * - carry (``CON``)
     - 86 of 1,082
     - 459 of 1,764
     - 975 of 1,265

A sum output breaks the limit even next to its load (median 89 ps under
1 um), because the next adder's input and the slow input slews from the
adder before it are enough. Keeping a counter's adders together can cure
about 1,900 long nets, but not the short sum nets. Swapping every adder to
one threshold on the placed netlist gives this many outputs over 90 ps: 3,394
at LVT, 6,011 at RVT and 2,011 at SLVT, against 4,476 as synthesized (mostly
RVT). Neither remedy was put into a run. The slew buffers stayed at about
11,000 in runs A and B.

Results
-------

.. list-table:: Run 1.0.1 (flow of commit f67af0b)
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
   * - 7_place
     - +44.6 ps
     - ideal clock
     - 0
     - 110,845
     - 21,876
     - 9,969
     - 0
     - 13,238.1
   * - 8_cts
     - -107.8 ps (three clock-gate enables)
     - +5.2 ps
     - -244.0 ps
     - 113,030
     - 21,599
     - 10,076
     - 1,883
     - 13,500.3
   * - 9_global_route
     - +13.2 ps
     - +8.3 ps
     - 0
     - 114,212
     - 21,599
     - 10,203
     - 2,938
     - 13,568.6
   * - 10_route
     - +22.5 ps
     - +8.5 ps
     - 0
     - 114,212
     - 21,599
     - 10,203
     - 2,938
     - 13,568.6
   * - 11_eco
     - +22.5 ps
     - +10.7 ps
     - 0
     - 114,320
     - 21,599
     - 10,204
     - 3,045
     - 13,576.4

.. list-table:: Run A (commit 49e9a04 without 927c7d1)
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
   * - 7_place
     - +40.8 ps
     - ideal clock
     - 0
     - 98,248
     - 8,693
     - 10,505
     - 0
     - 12,656.0
   * - 8_cts
     - -80.9 ps (clock-gate enables)
     - +5.0 ps
     - -206.4 ps
     - 101,385
     - 8,579
     - 10,617
     - 2,595
     - 12,997.1
   * - 9_global_route
     - +14.6 ps
     - +10.1 ps
     - 0
     - 102,910
     - 8,579
     - 10,814
     - 3,923
     - 13,088.0
   * - 10_route
     - stopped, 292 router violations
     -
     -
     -
     -
     -
     -
     -

.. list-table:: Run B (commit 49e9a04)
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
   * - 7_place
     - +42.9 ps
     - ideal clock
     - 0
     - 98,681
     - 8,697
     - 10,902
     - 0
     - 12,707.1
   * - 8_cts
     - +25.8 ps
     - +6.5 ps
     - 0
     - 101,167
     - 8,572
     - 11,024
     - 1,935
     - 12,988.3
   * - 9_global_route
     - +15.3 ps
     - +8.7 ps
     - 0
     - 102,368
     - 8,572
     - 11,219
     - 2,941
     - 13,058.2
   * - 10_route
     - +29.4 ps
     - +8.0 ps
     - 0
     - 102,368
     - 8,572
     - 11,219
     - 2,941
     - 13,058.2
   * - 11_eco
     - +29.4 ps
     - +6.7 ps
     - 0
     - 102,368
     - 8,572
     - 11,219
     - 2,941
     - 13,058.2

.. list-table:: Routed layouts against the targets
   :header-rows: 1

   * - figure
     - 1.0.1
     - run B
     - target
   * - instances
     - 114,320
     - 102,368 (-10.5%)
     - at most 100,000
   * - cell area
     - 13,576.4 um2
     - 13,058.2 um2 (-3.8%)
     - at most 12,900 um2
   * - logic and clock power (TT, activity 0.1)
     - 67.8 mW
     - 63.4 mW (-6.5%)
     - 15% down
   * - of which sequential, combinational, clock
     - 25.5, 35.1, 7.1 mW
     - 25.1, 31.2, 7.2 mW
     -
   * - setup WNS at SS, flow
     - +22.5 ps
     - +29.4 ps
     - meets
   * - hold WNS at FF, flow
     - +10.7 ps
     - +6.7 ps
     - meets
   * - router violations
     - 0
     - 0
     - 0
   * - pins over their limits, routed repair report
     - 0
     - 7
     - 0

Run B meets setup and hold in the flow with more setup slack than 1.0.1, but
it misses every target of release 1.1. It also leaves 7 clock pins over the
60 ps clock slew limit, the ``CLK`` pins of ``reclaim.close_alloc_q`` flops
at 66 ps to 73 ps. These flops sit at the mouth of the vector banks' channel,
and their leaf net grew when the channel was thinned. The routed repair
does not buffer clock nets, so ``make check-flow`` will fail on this layout.

What failed or went unchecked
-----------------------------

* Run B is not ready for sign-off. The clock slew above must be cured
  first, for example with a higher channel density or a channel blockage
  that stops short of the bank edge where the flops sit.
* Hold at FF fell from +10.7 ps to +6.7 ps in the flow. The routed repair
  made no round in run B, where in 1.0.1 it added 107 hold cells. Sign-off
  hold was not run.
* Sign-off, equivalence, scan shift and ``make check-flow`` were not run on
  run B.
* Power recovery on the routed layout (``-recover_power``, or the routed
  repair's own recovery) was not tried. On the placement it gave no area.
* Keeping each counter's adders together in placement and a threshold swap
  of the adders before slew repair were measured on the placement only, as
  above, and not put into a run.
* The channel density of 50% and the 15 um width were chosen once, not
  compared.
