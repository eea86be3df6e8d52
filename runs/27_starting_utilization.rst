Run 27: starting utilization in the frozen outline
==================================================

The picker's rotating start (record 26) left the project's utilization check
failing: the cells of the scan-inserted netlist filled 60.7% of the frozen
core at the floorplan, against the specification's 60% and the check's 0.5
points. This run finds where the area can come from, lays the block out
anew from synthesis, with no ECO, and signs it off at both grades.

The outline, the pins, the check and its tolerance are unchanged. To pass,
the cells must come to at most about 11,073 um2 at the floorplan (60.5% of
the 29,227.9 um2 core with the 6,609.0 um2 of macros); they were 11,136.9.

Attempts
--------

Each build below is a whole synthesis at 328 registers and 833 ps with the
project's constraints, followed for most by the floorplan, pins, taps, power
grid and scan swap and by ``make utilization`` on that floorplan. "Area" is
synthesis' own figure for cells and macros (the flops still without scan);
"estimate" is synthesis' estimate of the layout against the 833 ps clock.

.. list-table::
   :header-rows: 1

   * - build
     - RTL
     - cells
     - area (um2)
     - estimate
     - cells at the floorplan
     - starting utilization
   * - A: as in record 26 (medium effort, balanced goal)
     - commit ac57a82
     - 81,227
     - 16,658.5
     - missed by 94 ps
     - 11,136.9 um2
     - 60.7%, FAIL
   * - B: high effort
     - commit ac57a82
     - 80,244
     - 16,619.7
     - missed by 125 ps
     - 11,098.0 um2
     - 60.6%, FAIL
   * - C: highest effort
     - commit ac57a82
     - 80,244 (B's netlist)
     - 16,619.7
     - missed by 125 ps
     - 11,098.0 um2
     - 60.6%, FAIL
   * - D: each lane's tag formed from its position (6p + lane) instead of a
       second encoder, medium effort
     - changed
     - 81,796
     - 16,703.0
     - missed by 61 ps, on the new position-to-tag path
     - not laid out
     - not measured (area above A's)
   * - E: one search a lane, on the candidates above the last pick while any
       are there and else on all, medium effort
     - changed
     - 81,557
     - 16,725.3
     - missed by 55 ps
     - 11,203.7 um2
     - 60.9%, FAIL
   * - E at high effort
     - as E
     - 80,028
     - 16,610.8
     - missed by 55 ps
     - 11,089.1 um2
     - 60.6%, FAIL
   * - E at high effort, area as the goal
     - as E
     - 81,168
     - 16,678.4
     - missed by 33 ps
     - 11,156.7 um2
     - 60.8%, FAIL
   * - F: high effort, area as the goal
     - commit ac57a82
     - 79,894
     - 16,591.5
     - met, 1 ps to spare
     - 11,069.8 um2
     - 60.5%, PASS
   * - F with four seeds, the best by the estimate kept
     - commit ac57a82
     - 79,894 (F's netlist, seed 0)
     - 16,591.5
     - met, 1 ps to spare
     - 11,069.8 um2
     - 60.5%, PASS

What the builds show:

* The picker's two rewrites (D and E) keep its function: D moves the tag
  encoder behind the position encoder, E folds the wrap into one search.
  Neither came out smaller. D put an adder behind the encoder, on a path
  that synthesis then sized for speed; E saved a search and lengthened the
  path by the wide OR that chooses the mask. E came out 9 um2 under B at
  high effort but 87 um2 over F with area as the goal: any change of the
  RTL draws the cells anew, by more than the 63 um2 sought, so these builds
  show no saving that the picker's form makes. The RTL stays as in record
  26.
* Synthesis at medium effort missed its own estimate of the clock by 94 ps
  and spent area on it across the block; the layout's repairs then close
  the clock in any case (record 26: 3,625 failing endpoints before the
  placement repair, none after it). With area as the goal at high effort,
  synthesis builds for both and keeps the one that is smaller or faster;
  F is both: 1,333 fewer cells than A, 67.1 um2 less at the floorplan, and
  an estimate that meets the clock.
* F is within the check by 4.1 um2 (60.49%). The check will fail again on
  an RTL change that draws the cells a little larger.

The build with four seeds kept seed 0, which is F. A seed above 0 would also
leave synthesis' stage files, which the equivalence check reads, naming
fewer nets. Synthesis now runs as F (commit 7619417); the RTL, the
constraints, the flow and its settings are those of record 26.

The layout
----------

The flow, its settings unchanged, laid F out and routed it with no
violation (DEF MD5 515c18e49ef23911d44b4a12d0f7fcd5; the same in a scratch
work tree, in the main work tree, in CI's clone and in the sign-off clone).
Failing setup endpoints before each stage's repair, by class:

.. list-table::
   :header-rows: 1

   * - class
     - placement, record 26
     - placement, this run
     - global routing, record 26
     - global routing, this run
   * - readers
     - 811, -139.2 ps
     - 476, -68.4 ps
     - 0
     - 0
   * - reclaim
     - 1,888, -313.0 ps
     - 1,933, -217.2 ps
     - 14, -18.7 ps
     - 0
   * - ring
     - 628, -173.9 ps
     - 559, -127.1 ps
     - 1, -0.9 ps
     - 0
   * - restore
     - 195, -164.6 ps
     - 277, -226.7 ps
     - 0
     - 0
   * - snapshot, throttle, estimator, other
     - 103, -174.0 ps
     - 86, -203.6 ps
     - 2, -3.1 ps
     - 1, -5.7 ps (throttle)
   * - all
     - 3,625
     - 3,331
     - 17
     - 1

Global routing ended with no overflow (the tightest gcell at 121% of what
detailed routing can fill, 3.2% of the die above 100%), detailed routing
with no violation, and the flow at +9.5 ps of setup and +9.6 ps of hold
(record 26: +1.4 ps and +8.9 ps). 102,133 placed instances (103,870 in
record 26), 13,133.9 um2 of cells after routing.

Sign-off
--------

``make signoff`` ran with an empty HOME in a clean clone of commit f0852a4,
with an empty build folder, from 21:18, after CI had ended. The flow rebuilt
the DEF above byte for byte, and the two configurations ran one after the
other with ``--record`` on eight cores each.

The 1.2 GHz run took about 65 min:

::

    PASS  lock, placement, size, structure, grid, design, lvs, equiv,
          crossings, parasitics, electrical, slack, corners, coverage,
          macros, power, bench, ir, routing, gatesim, drc, mutants, rtl,
          exceptions, clocks, constrained, sdc, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record
    figures: synth_cells=79879 die_area_um2=29987 core_area_um2=29228
             cell_area_um2=13134 wire_length_um=6.4843e+05 power_mw=53.876
             period_ns=0.833 setup_slack_ns=0.015658 hold_slack_ns=0.009555
             timed_endpoints=48568 exceptions=1 excepted_endpoints=0
             die_aspect=1.4981
    SIGNOFF PASS cru_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items: static drop 1.61% on VDD and 1.45% on VSS; mutants 28 of 30 and
19 of 20 in control (survivors 14, 31 and 96, as in records 25 and 26);
port skew 22.9 ps at SS; clock slew at most 32.5 ps at TT; 102,133 placed
instances; the RTL check proves 9,205 of 10,845 next states and leaves
1,640 of 35,233 points (the reader deltas) to 20,000 random cycles; DRC ran
on 66 of 330 windows. The worst setup endpoint is the squash walk's
``reclaim.walk_pending_q[14]`` (+15.7 ps), the worst hold a scan path into
``pin_pc[268]`` at FF (+9.6 ps).

The 1.1 GHz run followed, on the same layout, in about 65 min:

::

    PASS  lock, placement, size, grid, design, structure, crossings, equiv,
          lvs, parasitics, electrical, slack, corners, bench, power,
          coverage, routing, macros, ir, gatesim, drc, mutants, rtl,
          exceptions, clocks, constrained, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    figures: synth_cells=79879 die_area_um2=29987 core_area_um2=29228
             cell_area_um2=13134 wire_length_um=6.4843e+05 power_mw=51.365
             period_ns=0.909 setup_slack_ns=0.064163 hold_slack_ns=0.009555
             timed_endpoints=48568 exceptions=1 excepted_endpoints=0
             die_aspect=1.4981
    SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop 1.50% on VDD and 1.35% on VSS, mutants 28 of 30 and 19 of 20,
the worst setup endpoint an input register (``pin_resolve_token[7]`` from
``sch_br_token[7]``, +64.2 ps). ``runs/signoff.csv`` holds both runs'
recorded figures.

``make signoff`` ended with exit status 0 at 00:01, after 2 h 43 min.

The project's checks and the views
----------------------------------

After the two runs, ``make signoff`` ran the project's own checks on the
routed layout, all passing:

* clock layers: 823 clock nets, 609 leaf and 214 non-leaf; non-leaf wire
  below M5 0.00 um, and 33.65 um in 1,029 pin-access stubs;
* Vt mix: SLVT 24.3% of 102,133 instances (limit 32%);
* clock tree: flop insertion at SS 232.1 / 250.2 / 270.8 ps (min / mean /
  max), skew 38.7 ps; at TT 172.9 / 187.5 / 202.2 ps (29.3 ps), at FF 139.4
  / 152.0 / 165.3 ps (25.9 ps); the 1,372 registers on port paths within
  22.9 ps (SS), 15.8 ps (TT) and 13.2 ps (FF) of their mean (bound 30 ps);
  the macros 7.9 ps ahead of the flops' mean at SS;
* utilization: 60.5% at the floorplan (11,069.8 um2 of cells and 6,609.0
  um2 of macros in 29,227.9 um2), 68.1% routed, 102,133 routed instances
  (goal 110,000);
* scan shift: 12 chains of 903 (chains 0, 4 and 8, which invert) and 904
  flops, 1,824 cycles, 11,043 bits compared, none wrong;
* four-state reset (296 of 296 registers freed, no unknown output) and the
  zero-flag proof;
* the floorplan check on the routed layout at the default chain spread: 45
  passed, 0 failed;
* the 11 hand-made mutants of the stall release: 11 of 11 caught;
* the long differential simulation against release 1.2's RTL, ``fr_valid``
  and ``fr_tag`` left out: 25 runs, every compared output equal in every
  cycle;
* the power class report and the ten worst endpoints of each run: 9,055 of
  10,845 flops on a gated clock, behind 426 clock gates; at 1.2 GHz the
  flops draw 10.950 mW and the clock tree buffers 5.096 mW of the 53.876.

The views were built with timing models at both grades: ``make
views-check`` passed 42 checks, the model arcs lay within 7.7 ps of the
block at both grades (the FF late clock-to-output, -7.7 to -6.9 ps), and
``make abstract-compare`` found all 1,380 pins equal to release 1.2's.
``make port-paths`` on the same DEF (in the main work tree): output
registers up to 203.5 um from their pins (``ren_stall``), ``ren_dst_old``
input registers up to 177.3 um.

What failed or was not run
--------------------------

``signoff run --release`` was run on neither configuration. The
utilization check passes by 4.1 um2. The flop skew at SS, 38.7 ps, is
further above the tree builder's 30 ps bound than record 26's 33.6 ps; the
port-path registers stay within 22.9 ps. D was synthesized but not put on
the floorplan, since its synthesis area was already above A's.

``.ci/run`` on a clean clone of commit f0852a4 with an empty HOME, alone on
the machine, passed in 1,213 s (20.2 min), with check-flow at +9.5 ps and
+9.6 ps, no router violation and no pin over its limits.
