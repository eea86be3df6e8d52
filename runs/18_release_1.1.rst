Run 18: release 1.1 layout and its whole sign-off
=================================================

Release 1.1 is the gated RTL of run 17 with the zero flags decoded from the
counts (commit "Decode each reader count's zero flag ..."), laid out with the
flow of run 16: placement repair by sizing, threshold swaps and unbuffering,
half-density macro channels in global placement, and full adders and scan
flops sized before the first slew repair. ``make signoff`` ran on a clean
clone of commit ec2feeb with an empty build folder and an empty HOME, on six
cores. Its flow rebuilt the routed and repaired DEF byte for byte as the trial
build of the same content (MD5 72cf1ae710b902a63793d8a9a9df7317).

Sign-off
--------

The whole sign-off run started at 03:46 and wrote its report at 06:23 (2 h
37 min at ``-j 6``; the port audits of the two modes ran side by side from
04:12 and 04:21). Its last line:

::

    SIGNOFF OPEN cru (not signed off): 27 passed; open: goals; not applicable:
      frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals        7 of 8 items passed, 0 s
            fail cell_area_um2: 13087 (at most 12900) [open: ...]
    PASS  clocks       10 of 10 items passed, 9399 s
    PASS  sdc          22 of 22 items passed, 9401 s
    PASS  constrained  19 of 19 items passed, 9399 s
    PASS  exceptions   3 of 3 items passed, 9398 s
    figures: ... synth_cells=79379 cell_area_um2=13087 wire_length_um=6.8001e+05
      power_mw=50.647 setup_slack_ns=0.035949 hold_slack_ns=0.007848
      timed_endpoints=48448 die_aspect=1.4981

The project's own checks in the table below ran on the trial build of the
same DEF (``make checks``); those of ``make signoff`` itself were still
running when the session ended and were stopped.

Every check passed but the goals, whose one failing item, the cell area, was
on the pending list. The power goal (50.647 mW, at most 51.5) passed. The
run wrote its figures to ``runs/signoff.csv``, which is committed as the
record of this whole run. Run 19 then changed the layout (wire length 5%
shorter), so that file must be written again by a whole run on it before
``signoff run --release``.

Static drop from the run's IR check: VDD 1.33%, VSS 1.29% (1.39% and 1.48%
in 1.0.1). Gate-level simulation passed 22 of 22 items, the RTL check 7 of 7
(with 1,640 delta registers compared on 20,000 random cycles, not proven,
as its note says), and the mutant step caught 28 of 30 and 18 of 20 in
control (limits 26 and 14). Its survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - the W2 region filter's bound (``readers``, line 41)
     - equivalent, as in 1.0.1
   * - bit 4 of counter 191's next count held at 0
     - survives the locked testbench, which never reads one register 16
       times at once; the reset check now reads twelve registers 23 times,
       drains them and fails on it (register 191 returned early)
   * - the reset inverted in a count gate's enable
     - survives the locked testbench, which resets only from power-up; the
       reset check now resets with counts held and fails on it (284 of 296
       registers returned)
   * - a regional tag copy's gate enabled in every cycle
     - equivalent: the copies are read only under their valid bits

Five more mutants, all on clock-gate enables stuck at 1 or the test enable,
were proven equivalent by sign-off's own prover.

Equivalence with release 1.0.1's RTL: the equivalence tool proved the gated
netlist of commit 02d8ea7 equal (record 17). It found no register pairing
for the two later changes, which move the ring's and map's registers into
their blocks (INCONCLUSIVE after 15 min) and decode the zero flags
(INCONCLUSIVE after 20 min, also with the reset named). The project's
induction proofs stand in: ``make zero-flag-proof`` proves the decoded
flags, deltas and counts equal to the registered ones at 16, 24 and 328
registers (208 s), and ``make module-equiv-proof`` proves every map entry
equal, but 2 of the ring's 33 groups close before a group times out, so that
check ends FAIL and is a listed miss. The sign-off run's own RTL and layout
equivalence steps passed on the release netlist.

CI (``.ci/run`` on a clean clone of commit 842e3d1 with an empty HOME, beside
this sign-off run) passed in 31 min 15 s.

Layout, stage by stage
----------------------

Slack from the flow's own reports (SS with the grade for setup, FF for hold);
instances without fill, taps and macros, counted in each stage's DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - instances
     - setup buffers
     - slew buffers
     - hold cells
   * - 7_place
     - +37.7
     - ideal clock
     - 97,921
     - 7,639
     - 9,383
     - 0
   * - 8_cts
     - +26.3
     - +6.2
     - 100,971
     - 7,500
     - 9,517
     - 2,459
   * - 9_global_route
     - +19.8
     - +6.1
     - 102,645
     - 7,500
     - 9,768
     - 3,882
   * - 10_route
     - +29.1
     - +6.3
     - 102,645
     - 7,500
     - 9,768
     - 3,882
   * - 11_eco
     - +29.1
     - +8.0
     - 102,900
     - 7,500
     - 9,769
     - 4,136

Against release 1.0.1
---------------------

Power by class comes from ``scripts/power_classes.py`` on sign-off's power
table: for 1.0.1 the table of record 12, for 1.1 that of a power-only
sign-off run on the same routed DEF (50.647 mW, as the whole run).

.. list-table::
   :header-rows: 1

   * - item
     - 1.0.1 (record 12)
     - 1.1
   * - power at TT, workload run, with 23.4 mW of macro power
     - 56.54 mW
     - 50.65 mW
   * - logic and clock power
     - 33.14 mW
     - 27.25 mW
   * - flops
     - 11,128, 15.33 mW
     - 10,800, 9.88 mW
   * - clock tree buffers
     - 463, 6.60 mW
     - 486, 4.68 mW
   * - clock gates
     - 65, 0.44 mW
     - 456, 1.44 mW
   * - slew repair buffers
     - 10,204, 3.20 mW
     - 9,769, 3.85 mW
   * - setup repair buffers (and rebuilt logic)
     - 22,315, 3.02 mW
     - 7,500, 2.25 mW
   * - hold cells (inserted, and port buffers resized for hold)
     - 3,633, 0.38 mW
     - 4,835, 0.51 mW
   * - port buffers
     - 706, 0.30 mW
     - 620, 0.26 mW
   * - other logic, tie cells and macro outputs
     - 65,806, 3.87 mW
     - 68,434, 4.37 mW
   * - placed and routed instances without fill and taps
     - 114,320
     - 102,900
   * - cell area (utilization script)
     - 13,576 um2
     - 13,087 um2
   * - setup slack at SS, both modes (sign-off)
     - +31.6 ps
     - +35.9 ps
   * - hold slack at FF, both modes (sign-off)
     - +10.5 ps
     - +7.8 ps
   * - clock insertion at SS, flop pins (``make clock-tree``)
     - 272.0 ps
     - 267.5 ps
   * - spread of flop insertion at SS / TT / FF
     - 25.6 / 17.8 / 15.0 ps
     - 35.5 / 28.1 / 24.4 ps
   * - registers on port paths, farthest from the mean at SS
     - 14.9 ps
     - 14.9 ps
   * - starting and routed utilization
     - 59.9%, 69.6%
     - 60.1%, 67.9%
   * - SLVT share
     - 5.2%
     - 12.4%
   * - scan chains
     - 12 of 927 to 928 flops
     - 12 of 900 flops, shifted on the routed netlist

The flops on the free clock fell from 6,897 to 1,745. A gated flop draws
0.74 uW in the workload and a free one 1.83 uW, and the gates themselves
draw 1.44 mW. The 14,815 fewer setup repair buffers saved only 0.77 mW: most
of a buffer's power is the switching of the net it drives, which its driver
takes over when the buffer goes.

Worst endpoints
---------------

``scripts/worst_endpoints.py`` on the whole run's timing tables. Setup at SS
in func (shift has the same endpoints against its 10 ns clock):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoint
     - startpoint
   * - +35.9
     - ``ring.g_older[7].older_q[8]``
     - ``ring.head_q[0]``
   * - +37.8
     - ``ring.g_pending[8].pending_completed_q[9]``
     - ``pin_done_ckpt[3]``
   * - +41.7
     - ``ring.g_pending[8].pending_completed_q[8]``
     - ``pin_done_ckpt[3]``
   * - +42.9
     - ``readers.g_region[3].g_counter[299].delta_q[3]``
     - ``readers.g_region[3].dec_tag_q[89]``
   * - +44.7
     - ``readers.g_region[3].g_counter[294].delta_q[3]``
     - ``readers.g_region[3].dec_valid_q[1]``
   * - +44.9
     - ``readers.g_region[2].g_counter[174].delta_q[3]``
     - ``readers.g_region[2].inc_tag_q[70]``
   * - +45.2
     - ``ren_stall``
     - ``pin_resolve_ckpt[4]``
   * - +46.7
     - ``readers.g_region[3].g_counter[290].delta_q[3]``
     - ``readers.g_region[3].dec_tag_q[10]``
   * - +48.6
     - ``estimator.g_bank[3].bank_memory.macro/wdata_in[0]``
     - ``estimator.walk_active_q``
   * - +48.8
     - ``estimator.g_bank[3].bank_memory.macro/wdata_in[4]``
     - ``estimator.walk_active_q``

Hold at FF, the same in both modes:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoint
     - startpoint
   * - +7.8
     - ``pin_hist[9]/SI``
     - ``pin_pc[59]``
   * - +9.0
     - ``pin_pc[229]/SI``
     - ``pin_pc[37]``
   * - +9.4
     - ``readers.g_region[2].g_counter[211].delta_q[3]/SI``
     - ``readers.g_region[2].g_counter[202].delta_q[2]``
   * - +9.4
     - ``pin_pc[270]/SI``
     - ``pin_pc[78]``
   * - +9.7
     - ``pin_pc[110]/SI``
     - ``pin_pc[123]``
   * - +9.9
     - ``stage2_pc[125]/SI``
     - ``stage2_pc[29]``
   * - +10.0
     - ``shadow.g_entry[6].entry_q[7]/SI``
     - ``shadow.g_entry[7].entry_q[0]``
   * - +10.1
     - ``rc_map[202]/SI``
     - ``rc_map[51]``
   * - +10.3
     - ``reclaim.close_overwrite_q[100]/SI``
     - ``reclaim.close_overwrite_q[193]``
   * - +10.6
     - ``rc_pc[25]/SI``
     - ``rc_pc[27]``

As in 1.0.1, the worst setup paths end in the ring (an older total, here
from the head pointer through the age compare, and the pending counts from
the completion pins), with the reader deltas next. The worst one has 4.3 ps
more than in 1.0.1; the paths were not compared cell by cell. Every hold
endpoint in the list is a scan input. Threshold swaps at placement and the
SLVT adders speed up short paths, so hold repair, which works to a 5 ps
margin, inserted 4,136 cells against 3,045, and the least hold slack fell
from +10.5 ps to +7.8 ps.

Targets that were not reached
-----------------------------

Release 1.1 meets its power limit (50.65 mW against 51.5) but not its cell
area (13,087 um2 against 12,900) or its instance count (102,900 against
100,000). These were tried, each judged at placement or global routing:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - record
   * - placement repair by sizing, threshold swaps and unbuffering
     - 114,320 to 102,368 instances and 13,576 to 13,058 um2 on the 1.0.1
       netlist; kept
     - 15
   * - full adders at SLVT and scan flops sized before slew repair
     - 2,335 fewer instances and 141 um2 less on the gated netlist; kept
     - 16
   * - placement repair by sizing and threshold swaps alone
     - -30.1 ps at placement (run 16); on the gated netlist -23.3 ps at
       global routing and 539 router violations; not kept
     - 16, 18
   * - synthesis at higher effort, for area, and with four seeds
     - the same area within 30 um2; not kept
     - 17
   * - global placement at 80% and 85% density
     - 100,564 instances and 13,054 um2 at 80% before the zero flags were
       decoded, but 413 and 521 router violations with the release netlist,
       most over the snapshot banks; not kept
     - 18

The gated RTL adds about 200 um2 of clock gates and enables, and 9,769 slew
buffers remain on full-adder outputs that no size of the kit's one adder can
drive. The cell area goal stands in ``signoff/pending`` with this reason, and
the instance count fails the utilization check, whose limit the project
sets.
