Run 24: release 1.2's function at 833 ps
========================================

Release 1.3 closes the block at 1.2 GHz (833 ps at SS, 0.63 V, 100 C, with
the aging grade, 27 ps of setup and 8 ps of hold uncertainty) from release
1.2's function, folded into ``rtl/`` (commit 5333f53). The constraints take
the grade from ``CRU_GRADE`` (commit 6eea5e9), with port budgets of 376 ps
from rename, 458 ps from the scheduler and 334 ps to the outputs. Every attempt
below starts from the same synthesis at 833 ps (80,147 cells, 10,809 of them
registers; synthesis estimated the clock missed by 66 ps on a reader-counter
delta) and runs the whole flow with 8 threads. The failing endpoints by class
come from the reports that placement and global routing now write before and
after their repairs (commit 45ae677), and from ``scripts/endpoint_classes.tcl``
on the routed databases. Attempts A and B were rebuilt from their scripts in build folders of their
own and matched byte for byte (DEF MD5 5619402f717c6fca6d1c7f35510bfb23 for A,
5eb33c62fa29684ccb2bbbbd2130ec30 for B). Attempt F is the release 1.3 layout.

Attempt A: the release 1.2 flow at 833 ps
-----------------------------------------

With the scripts of release 1.1 and only the period and budgets changed,
placement repair took every endpoint from -219.7 ps to +4.7 ps with ideal
clocks, and stopped there. The clock tree lost 7 ps (-2.7 ps, TNS -4.4 ps),
global routing's estimate another 46 ps before its repair, and the routed
repair ended at -4.5 ps on two reader-counter deltas.

.. list-table:: Failing setup endpoints at SS by class, attempt A (count, WNS ps, TNS ps)
   :header-rows: 1

   * - class
     - placement, before repair
     - global route, before repair
     - global route, after repair
     - routed and repaired
   * - reader counters (accumulate and tag fan-out)
     - 631, -93.5, -14,956
     - 82, -21.3, -546
     - 28, -5.0, -57
     - 2, -4.5, -8.8
   * - snapshot write data
     - 35, -186.5, -2,654
     - 5, -12.8, -20
     - 0
     - 0
   * - throttle (``ring.stall_hold_q``, ``ren_stall``)
     - 2, -113.7, -207
     - 2, -27.0, -51
     - 0
     - 0
   * - estimator lookup
     - 27, -108.4, -956
     - 10, -18.7, -75
     - 3, -3.8, -8
     - 0
   * - restore (``recovery``, ``shadow``, ``rc_*``)
     - 247, -198.0, -15,711
     - 5, -48.7, -74
     - 0
     - 0
   * - ports (registers far from their pins)
     - 0
     - 0
     - 0
     - 0
   * - reclaim
     - 1,864, -219.7, -153,467
     - 70, -28.1, -507
     - 12, -14.9, -83
     - 0
   * - ring
     - 820, -173.3, -56,506
     - 8, -8.6, -47
     - 4, -4.5, -9
     - 0
   * - other
     - 43, -50.1, -1,240
     - 0
     - 0
     - 0
   * - all
     - 3,669, -219.7
     - 182, -48.7
     - 47, -14.9, -156
     - 2, -4.5, -8.8

Port paths are timed against ideal clocks before the tree, so the port class
is empty at placement; after the tree no port path failed in either attempt.
The worst routed path, from ``readers.g_region[3].inc_valid_q[7]`` to
``g_counter[310].delta_q[3]``, is the match decode and two four-bit ones
counts of the delta (seven full adders), 681 ps of logic, with the launch
clock 26 ps later than the capture clock after derates and reconvergence.

Cause: the placement repair only works until every endpoint reaches 0 ps.
At 909 ps that left enough slack everywhere; at 833 ps the endpoints sit at
+4.7 ps, below the 14 ps to 16 ps that record 15 measured as the median loss
from placement to the clock tree, and the routed repair likewise stops at
0 ps before hold repair takes a few picoseconds back.

Attempt B: keep margin in the repairs
-------------------------------------

Placement repair keeps 20 ps of setup margin (commit 8b6719d), which covers
record 15's median loss to the tree, and the routed repair keeps 5 ps (commit
d3f2a7f). Placement ends at +26.2 ps, the clock tree at +3.1 ps, global
routing at +10.3 ps after its repair (22 endpoints, -49.1 ps, before it:
readers 7, snapshot 6, restore 2, reclaim 7), and the routed repair at +9.7
ps with hold at +6.4 ps. A whole sign-off run of this layout (commit
8b6719d) passed its slack check with +16.7 ps at SS and +6.4 ps at FF, and was
stopped after its power check failed on the workload's period (commit
072dc46 mends that).

The layout could not be released: the abstract check (``make
abstract-compare``) found 1,350 of the 1,380 pins moved or on another layer.
The pin placer orders each edge's pins by the netlist, and the new synthesis
changed it.

Attempt C: release 1.2's pins
-----------------------------

The pin stage now draws each signal pin on its layer with its size from
release 1.2's pin table (commit ce72a84). A first try with ``place_pin``
rounded the odd-width M6 pins about their centre and put them 1 nm past the
die edge, which the router's extraction refused (170 faults); drawn as boxes,
the pins equal release 1.2's DEF pins. With the pins fixed, placement repair
started from -306.6 ps (3,673 endpoints) and ended at +1.6 ps, and the tree
stage ended at +15.0 ps, global routing at +9.2 ps and the routed repair at
+10.1 ps, hold +9.0 ps.

But hold repair behind the tree moved cells to make room for its hold cells
(RSZ-9492: setup from -3.8 ps to -14.5 ps on 39 endpoints) and then mended
setup with the full repair, which inserted 17,984 buffers and removed 5,121.
The layout had 115,024 routed instances without fill and taps, over the
grade's 110,000.

Attempt D: hold repair held to a few cells
------------------------------------------

Hold repair behind the tree and at global routing was given the option that
limits setup repair to a few cells at a time, as the setup repair had. The
buffers went (7,940 setup repair buffers against 22,221 in C), but setup
repair at global routing stalled at -24.5 ps of its target after 143
resizes, and the routed repair ended at -6.7 ps (TNS -21.3 ps), hold +6.0
ps. At global routing, 163 endpoints failed: readers 98 (-11.4 ps), reclaim
50, ring 11, throttle 2, restore 2.

Attempt E: the placement repair's moves behind the tree
-------------------------------------------------------

Setup and hold repair behind the tree and at global routing use the moves of
the placement repair instead (sizing, pin swaps, threshold swaps and
unbuffering). The tree stage ended at +9.3 ps and global routing at +5.0 ps.
Detailed routing stopped with 427 violations, most of them (125 in one 10 um
tile) in the 18 um channel between the two columns of snapshot banks (x 180
to 200 um, y 20 to 60 um), where the router reported more nets than tracks.
Both bank columns face their pins into that channel, and it was not held to
half density in global placement, since only channels up to 15 um were. The
router's off-track spreading on the same global routes left the same 427.

Attempt F: thin the snapshot channel
------------------------------------

Global placement holds every channel up to 20 um between facing macros to
half density (8 channels, 2 before; commit 28a9c43). Placement repair started
from -267.8 ps (3,450 endpoints) and ended at +12.4 ps, the tree at +4.3 ps,
global routing at +0.7 ps after its repair (5 endpoints, -3.3 ps, before it),
detailed routing at -1.3 ps (TNS -2.2 ps) and the routed repair at +2.1 ps
with hold at +9.8 ps. The router finished with no violation. Sign-off's
slack check on this layout (``--only slack,electrical``) gave +9.6 ps setup
at SS and +9.5 ps hold at FF, and every electrical item passed.

.. list-table:: Failing setup endpoints at SS by class, attempt F (count, WNS ps, TNS ps)
   :header-rows: 1

   * - class
     - placement, before repair
     - global route, before repair
     - global route, after repair
     - routed and repaired
   * - reader counters
     - 569, -95.9, -13,234
     - 1, -3.3, -3
     - 0
     - 0
   * - snapshot write data
     - 44, -169.1, -3,837
     - 0
     - 0
     - 0
   * - throttle
     - 2, -83.2, -158
     - 0
     - 0
     - 0
   * - estimator lookup
     - 34, -85.8, -1,722
     - 0
     - 0
     - 0
   * - restore
     - 275, -148.8, -20,246
     - 0
     - 0
     - 0
   * - ports
     - 0
     - 0
     - 0
     - 0
   * - reclaim
     - 1,729, -267.8, -184,403
     - 3, -1.9, -4
     - 0
     - 0
   * - ring
     - 764, -138.7, -40,773
     - 1, -0.1, -0.1
     - 0
     - 0
   * - other
     - 33, -57.2, -616
     - 0
     - 0
     - 0

What the plan asked to trace, on the routed layout of attempt F (flow timing,
one corner a session):

* Reclaim: the ten worst setup endpoints of the block are all squash-walk
  bits, ``reclaim.walk_pending_q``, from +2.1 ps. The walk picks the lowest
  pending row with a loop that synthesis mapped, in attempt A's path
  report, to a chain of nine ``AO331`` cells, followed by the decode of the
  chosen row. A prefix form
  that computes the one-hot choice directly would remove the chain without a
  change at any port; it was not made in this release.
* Reader counters: +24.1 ps (``g_counter[53].delta_q[3]``).
* Snapshot write data: +24.8 ps into bank 4. On attempt C's layout the worst
  such path launched 61 ps after bank 5's write clock, after derates and
  reconvergence (80 ps in release 1.1, record 20): the banks' branch leads
  the registers by the planned macro lead for their 50 ps hold time.
* Throttle: +32.8 ps (``ring.stall_hold_q``); estimator: +47.5 ps; restore
  outputs (``rc_*``): +240.6 ps; outputs in all: +89.1 ps (``ren_stall``);
  ``ren_dst_*`` inputs: +76.9 ps. The worst input path of all,
  ``sch_br_token[29]`` into ``pin_resolve_token[29]``, reads -0.1 ps with
  SS alone loaded in the flow's timer, and passes in sign-off's slack check.
* Port registers: the output registers of ``ren_stall`` and ``vd_*`` sit up
  to 204 um and the input registers of ``ren_dst_old`` up to 175 um from
  their pins (the port report of ``make port-paths`` on attempt F's layout;
  184 um and 162 um on attempt B's). Their paths close, so neither pins nor
  registers were moved for them.
* Flop insertion at SS, traced flop by flop on the late arrivals with
  derates: the gated flops (9,055) span 257.9 to 296.9 ps and the free ones
  (1,754) 270.9 to 304.2 ps. The earliest are reader counts behind their
  pair gates (``ICGx2`` and ``ICGx4`` in SLVT), which drive their flops
  directly; the latest are ``ren_dst_old`` port registers hung straight on
  the region tap ``clock_region_1101`` (``BUFx24``) and reclaim accumulators
  on one leaf buffer. The spread was left as it is, since every endpoint
  meets setup and hold and the port-path registers are inside their bound
  (record 25).

Ten worst endpoints of attempt F
--------------------------------

Read from the routed database with its extracted parasitics, SS and FF
loaded together:

.. code-block:: text

   setup at SS
       2.1  reclaim.walk_pending_q[22]/D <- reclaim.walk_pending_q[59]
       2.4  reclaim.walk_pending_q[38]/D <- reclaim.walk_pending_q[59]
       2.8  reclaim.walk_pending_q[32]/D <- reclaim.walk_pending_q[59]
       5.3  reclaim.walk_pending_q[12]/D <- reclaim.walk_pending_q[59]
       5.5  reclaim.walk_pending_q[15]/D <- reclaim.walk_pending_q[59]
       5.7  reclaim.walk_pending_q[33]/D <- reclaim.walk_pending_q[59]
       5.9  reclaim.walk_pending_q[13]/D <- reclaim.walk_pending_q[59]
       6.1  reclaim.walk_pending_q[7]/D <- reclaim.walk_pending_q[59]
       6.2  reclaim.walk_pending_q[54]/D <- reclaim.walk_pending_q[59]
       6.5  reclaim.walk_pending_q[11]/D <- reclaim.walk_pending_q[59]
   hold at FF
       9.8  stage2_pc[213]/SI <- stage2_pc[120]
      10.1  shadow.g_entry[5].entry_q[2]/SI <- shadow.g_entry[6].entry_q[4]
      10.3  pin_pc[226]/SI <- pin_pc[34]
      10.6  shadow.g_entry[0].entry_q[0]/SI <- shadow.g_entry[5].entry_q[1]
      10.7  readers.g_region[1].g_counter[98].delta_q[4]/SI <- readers.g_region[1].g_counter[104].count_q[1]
      11.2  reclaim.close_overwrite_q[46]/SI <- reclaim.close_overwrite_q[42]
      11.2  readers.g_region[2].g_counter[201].delta_q[1]/SI <- readers.g_region[2].g_counter[201].count_q[3]
      11.7  pin_pc[224]/SI <- pin_pc[128]
      11.7  readers.g_region[0].dec_tag_q[75]/SI <- readers.g_region[3].g_counter[272].count_q[1]
      11.8  stage2_pc[157]/SI <- pin_pc[121]

Attempt A's ten worst setup endpoints were the two failing reader deltas
(-4.5 and -4.3 ps), seven reclaim walk bits (+1.0 to +3.1 ps) and a third
reader delta (+3.2 ps); its worst hold endpoint was +7.3 ps (a scan input).
Attempt B's were two snapshot write-data pins (+9.7 and +9.8 ps), reclaim
walk bits and a reader delta; its worst hold endpoint was +6.4 ps.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure (flow, routed)
     - A
     - B
     - C
     - F
     - release 1.2 (record 22, sign-off)
   * - setup WNS at SS, TNS
     - -4.5 ps, -8.8 ps
     - +9.7 ps, 0
     - +10.1 ps, 0
     - +2.1 ps, 0
     - +18.9 ps, 0 (909 ps)
   * - hold at FF
     - +7.3 ps
     - +6.4 ps
     - +9.0 ps
     - +9.8 ps
     - +7.7 ps
   * - placed and routed instances, without fill and taps
     - 101,661
     - 101,650
     - 115,024
     - 101,814
     - 99,558
   * - cell area, without taps (utilization script)
     - 12,963.5 um2
     - 12,975.9 um2
     - not read
     - record 25
     - 12,899.3 um2 (sign-off)
   * - SLVT share
     - 14.0%
     - 15.7%
     - 15.7%
     - 22.8%
     - 10.0%
   * - pins as in release 1.2
     - not checked (placed as in B)
     - no (1,350 differ)
     - yes
     - yes
     - 
   * - power at TT, workload
     - not measured
     - 53.757 mW (sign-off, power and ir only)
     - not measured
     - record 25
     - 51.197 mW (1.1 GHz)

Power is sign-off's figure alone, since it needs the workload's activity on
the final netlist. Attempt F's power, cell area and other sign-off figures
are in record 25. The threshold swaps that closed attempt F took the SLVT
share from 10.0% to 22.8% of instances, within the 32% allowed. The layout
pictures ``runs/cru_route.png``, ``runs/cru_place.png`` and
``runs/cru_congestion.png`` (global-routing congestion on the placement) are
of attempt F.

Attempt F is the release 1.3 layout. The period is met, so it is not listed
in ``signoff/pending``.
