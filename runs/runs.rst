Run table
=========

Each row is one flow run that decided something. Slack is at SS with the
aging grade (setup) and at FF (hold). The record of each run is in the file
named in the first column.

.. list-table::
   :header-rows: 1

   * - record
     - PHYS_REGS
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01_first_synthesis
     - 384, 320
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,529 / 16,231
   * - 02_first_placement
     - 384
     - placement
     - +44.8
     - 0
     - not run
     - not run
     - not run
     - not measured
   * - 03_first_route
     - 328
     - GDS
     - +33.9
     - 0
     - +6.2
     - 0
     - 0
     - not measured
   * - 05_clock_layers
     - 328
     - GDS
     - +29.4
     - 0
     - +5.1
     - 0
     - 0
     - not measured
   * - 06_first_signoff
     - 328
     - sign-off
     - +38.8
     - 0
     - +4.9
     - 0
     - 0
     - 13,908
   * - 07_macro_power
     - 328
     - GDS, drop analysis
     - +26.4
     - 0
     - +6.0
     - 0
     - 0
     - 13,976
   * - 08_signoff_run07_layout
     - 328
     - sign-off, whole (SIGNOFF FAIL on the stale record row alone)
     - +38.9
     - 0
     - +6.3
     - 0
     - 0
     - 13,976
   * - 09_repair_buffers
     - 328
     - placement (two trials); clock tree and global route (one, stopped)
     - +44.2 (no adder cell); -300.6 (few-cell repair)
     - 0; not read
     - not timed
     - not run
     - not run
     - 20,964 with macros and taps (no adder cell, placed)
   * - 10_hold_and_trunks
     - 328
     - sign-off
     - +31.6
     - 0
     - +10.5
     - 0
     - 0
     - 13,576
   * - 11_scan_enable_slew
     - 328
     - sign-off (stopped before the port audit ended; run 12 finished it)
     - +31.6
     - 0
     - +10.5
     - 0
     - 0
     - 13,576
   * - 12_make_signoff_clean
     - 328
     - sign-off, whole, from a clean checkout (SIGNOFF PASS)
     - +31.6
     - 0
     - +10.5
     - 0
     - 0
     - 13,576
   * - 13_release_run
     - 328
     - sign-off with --release (SIGNOFF PASS), after a partial run that renewed the record
     - +31.6
     - 0
     - +10.5
     - 0
     - 0
     - 13,576
   * - 14_openroad_options
     - 328
     - routed and repaired (1.0.1 netlist, byte-identical DEF)
     - +22.5 (flow)
     - 0
     - +10.7 (flow)
     - 0
     - 0
     - 13,576
   * - 15_repair_margin
     - 328
     - routed and repaired (1.0.1 netlist, run B)
     - +29.4 (flow)
     - 0
     - +6.7 (flow)
     - 0
     - 0
     - 13,058
   * - 16_gated_layout
     - 328
     - routed and repaired (gated netlist, run K)
     - +29.0 (flow)
     - 0
     - +8.3 (flow)
     - 0
     - 0
     - 13,260
   * - 17_clock_gating
     - 328
     - sign-off power, bench, mutants and RTL checks on the gated netlist
     - +27.3 (flow)
     - 0
     - +8.2 (flow)
     - 0
     - 0
     - 13,401
   * - 18_release_1.1
     - 328
     - sign-off, whole, from a clean checkout (SIGNOFF OPEN, 27 passed, the cell area goal open)
     - +35.9
     - 0
     - +7.8
     - 0
     - 0
     - 13,087
   * - 19_wider_channels
     - 328
     - sign-off of size, placement, routing, slack, power and electrical
     - +23.7
     - 0
     - +7.7
     - 0
     - 0
     - 12,890
   * - 20_release_1.1_signoff
     - 328
     - release run, whole, on run 19's layout (SIGNOFF PASS, 29 passed); make signoff from a clean checkout
     - +23.7
     - 0
     - +7.7
     - 0
     - 0
     - 12,890
   * - 21_eco_attempts
     - 328
     - release 1.2's ECO, attempts A to E on release 1.1's routed layout (E: a partial sign-off)
     - +16.5 (E, sign-off)
     - 0
     - +1.3 (E, sign-off)
     - 0
     - 0
     - 12,899
   * - 22_stall_release_eco
     - 328
     - release 1.2's ECO layout: sign-off, whole, with --record (equiv then renewed on the patched synthesized netlist); own checks
     - +18.9
     - 0
     - +7.7
     - 0
     - 0
     - 12,899
   * - 23_release_1.2_signoff
     - 328
     - release run, whole, on the ECO layout (SIGNOFF PASS, 30 passed); make signoff and CI from a clean checkout
     - +18.9
     - 0
     - +7.7
     - 0
     - 0
     - 12,899
   * - 24_1200mhz_closure (A)
     - 328
     - release 1.2's function at 833 ps, the release 1.2 flow: routed and repaired
     - -4.5 (flow)
     - -8.8 (flow)
     - +7.3 (flow)
     - 1 (after repair)
     - 0
     - 12,964 (flow)
   * - 24_1200mhz_closure (B)
     - 328
     - as A, with setup margin in the placement and routed repairs: routed and repaired
     - +9.7 (flow)
     - 0
     - +6.4 (flow)
     - 8 (after repair)
     - 0
     - 12,976 (flow)
   * - 24_1200mhz_closure (C)
     - 328
     - as B, with release 1.2's pins: routed and repaired, 115,024 instances
     - +10.1 (flow)
     - 0
     - +9.0 (flow)
     - 2 (after repair)
     - 0
     - not read
   * - 24_1200mhz_closure (D)
     - 328
     - as C, hold repair held to a few cells: routed and repaired
     - -6.7 (flow)
     - -21.3 (flow)
     - +6.0 (flow)
     - 2 (after repair)
     - 0
     - not read
   * - 24_1200mhz_closure (E)
     - 328
     - as C, the placement repair's moves behind the tree: detailed routing stopped
     - +5.0 (flow, global route)
     - 0
     - +8.8 (flow, global route)
     - 2 (after repair)
     - 427
     - not read
   * - 24_1200mhz_closure (F)
     - 328
     - as E, channels up to 20 um at half density: routed and repaired (release 1.3 layout)
     - +2.1 (flow), +9.6 (sign-off slack check)
     - 0
     - +9.8 (flow), +9.5 (sign-off slack check)
     - 1 (after repair)
     - 0
     - record 25
   * - 25_release_1.3_signoff
     - 328
     - make signoff from a clean checkout: both configurations, whole, with --record (the 1.2 GHz run repeated alone); own checks and views
     - +9.6 (833 ps), +51.4 (909 ps)
     - 0
     - +9.5
     - 1 (after repair)
     - 0
     - 13,058
   * - 26_picker_and_gate_clock_nets
     - 328
     - new layout from synthesis for the picker's rotating start and the gate-feeding clock nets on M5 to M7; make signoff from a clean checkout (the 1.1 GHz run repeated after an out-of-memory kill); own checks and views
     - +1.4 (flow), +9.9 (833 ps), +61.2 (909 ps)
     - 0
     - +8.9 (flow), +8.7 (sign-off)
     - 0
     - 0
     - 13,244
   * - 27_starting_utilization
     - 328
     - new layout from synthesis at high effort with area as the goal, for the starting utilization; make signoff from a clean checkout: both configurations, whole, with --record; own checks and views
     - +9.5 (flow), +15.7 (833 ps), +64.2 (909 ps)
     - 0
     - +9.6 (flow), +9.6 (sign-off)
     - 0
     - 0
     - 13,134
