Run 19: wider macro channels and denser placement
=================================================

Record 18 left release 1.1's layout 187 um2 of cells and 2,900 instances
over its limits. Global placement at 80% and 85% density shortened the wires
and needed fewer repair buffers, but detailed routing then failed with 413
and 521 violations, most of them over the snapshot banks and at the mouth of
the channel between the first two vector banks, the hottest spot of the
placement congestion map of record 18's layout. ``runs/cru_congestion.png``
is now that of run B. Both
channels are set in the floorplan, inside the fixed outline, so they were
widened: the vector banks' channel from 12 to 16 um and the snapshot banks'
from 14 to 18 um.

Runs
----

Each run starts from the release 1.1 netlist (commit 34191c3) in a build
folder of its own, at six threads. Slack from the flow's reports; instances
and cell area from the utilization script.

.. list-table::
   :header-rows: 1

   * - run
     - density, channels (um)
     - router violations
     - setup / hold (ps)
     - instances
     - cell area (um2)
   * - record 18
     - 70%, 12 and 14
     - 0
     - +29.1 / +8.0
     - 102,900
     - 13,087.4
   * - 80%
     - 80%, 12 and 14
     - 413, stopped
     - not reached
     - not reached
     - not reached
   * - 85%
     - 85%, 12 and 14
     - 521, stopped
     - not reached
     - not reached
     - not reached
   * - A
     - 80%, 16 and 14
     - 0
     - +21.6 / +8.9
     - 100,804
     - 12,944.4
   * - B
     - 85%, 16 and 18
     - 0
     - +12.4 / +8.2
     - 99,474
     - 12,890.1

Run B, stage by stage:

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
     - +43.6
     - ideal clock
     - 95,418
     - 5,899
     - 8,733
     - 0
   * - 8_cts
     - -1.0
     - +5.3
     - 98,352
     - 5,800
     - 8,956
     - 2,237
   * - 9_global_route
     - +10.3
     - +7.6
     - 99,295
     - 5,800
     - 9,317
     - 2,819
   * - 10_route
     - +12.4
     - +8.2
     - 99,295
     - 5,800
     - 9,317
     - 2,819
   * - 11_eco
     - +12.4
     - +8.2
     - 99,474
     - 5,800
     - 9,320
     - 2,994

The denser placement takes 1,700 setup buffers and 1,140 hold cells out
against record 18. The setup slack that the flow reaches falls from +29.1 ps
to +12.4 ps. The floorplan check passes (45 of 45) and the router check
passes (no violation, no pin over a limit).

Sign-off
--------

A sign-off run of the groups that judge the layout's size, placement,
routing, slack, power and limits (``--only
size,placement,routing,slack,power,electrical``, six cores, 21 min) passed
all six on run B's layout (routed and repaired DEF MD5
2747345d526a8d25d54618ed286705ac):

::

    PASS  size         2 of 2 items passed, 62 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  routing      6 of 6 items passed, 1190 s
    PASS  power        3 of 3 items passed, 1192 s
    PASS  electrical   13 of 13 items passed, 1281 s
    PASS  slack        36 of 36 items passed, 1283 s
    figures: synth_cells=79379 die_area_um2=29987 core_area_um2=29228 cell_area_um2=12890
      wire_length_um=6.4458e+05 power_mw=51.167 period_ns=0.909 setup_slack_ns=0.023737
      hold_slack_ns=0.007681

Every release 1.1 limit is met on this layout: 51.2 mW of power (51.5),
12,890 um2 of cells (12,900) and 99,474 instances (100,000), with setup
+23.7 ps at SS and hold +7.7 ps at FF. The margins on cell area and power are
small (10 um2 and 0.33 mW). Power rose by 0.52 mW against record 18's
layout, with 1,700 fewer setup buffers and 1,140 fewer hold cells; the
cause was not traced.

At 16 um the vector banks' channel is wider than the 15 um under which
global placement holds a channel to half density (record 15), so that
channel is no longer thinned.

Run B's settings are those of the Makefile from the commit that records
this run. CI (``.ci/run`` on a clean clone of commit 3edc2f3 with an empty
HOME) passed in 32 min and rebuilt the routed and repaired DEF byte for byte
(MD5 2747345d526a8d25d54618ed286705ac). The project's own checks passed on
run B's build: clock insertion 275.1 ps at SS (spread 32.4 ps, port-path
registers within 13.5 ps), clock layers, SLVT 10.0%, utilization 60.1% and
67.2% with 99,474 instances, scan shift through 12 chains of 900 flops, and
the reset check. The whole sign-off (``make signoff``) and ``signoff run
--release`` have not run on it yet, so the IR drop, the clock checks, the
goals and the record are not judged on this layout.
