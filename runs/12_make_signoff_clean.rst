Run 12: make signoff from a clean checkout, SIGNOFF PASS
========================================================

``make signoff SIGNOFF_JOBS=6`` ran on a clean clone of commit 5ead63d
("Empty the pending list for the release run; ...") with an empty build
folder and an empty HOME, in one go. Beside it ran, at different times, the
same own checks in the main work tree (17:07 to 17:30), CI on another clean
clone (17:40 to 18:07, passed in 27 min) and the two sign-off runs of record
13 (from 18:40). That commit is the release layout's (commit
0b9706e's flow, constraints and RTL) with an empty pending list and a
``make signoff`` that returns the verdict.

A first start at 16:56, beside a second whole run in another work tree, was
stopped after 11 minutes together with that run, when the two held 35 GB of
the machine's 47 GB; it was started again alone at 17:07:47.

Rebuild
-------

Every result was rebuilt from committed files: the SRAM timing views for
sign-off, synthesis (77,757 cells, 17:07:47 to 17:08:07), and the flow from
the floorplan to the routed repair and the GDS (17:08:08 to 17:13:00). The
routed DEF came out byte for byte the one of the release (MD5
06fe7425a891be1ef79a84864dcd2805, as in records 10 and 11 and in CI).

Sign-off
--------

The whole sign-off with ``--record`` started at 17:13:01 with ``-j 6``. Its
group results and the time from the start at which each finished:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  size         2 of 2 items passed, 98 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  structure    6 of 6 items passed, 125 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 789 s
    PASS  crossings    2 of 2 items passed, 881 s
    PASS  bench        14 of 14 items passed, 1198 s
    PASS  equiv        6 of 6 items passed, 1214 s
    PASS  power        3 of 3 items passed, 1570 s
    PASS  parasitics   3 of 3 items passed, 1632 s
    PASS  electrical   13 of 13 items passed, 1632 s
    PASS  slack        36 of 36 items passed, 1636 s
    PASS  corners      11 of 11 items passed, 1638 s
    PASS  coverage     3 of 3 items passed, 1874 s
    PASS  ir           2 of 2 items passed, 2070 s
    PASS  routing      6 of 6 items passed, 2238 s
    PASS  rtl          7 of 7 items passed, 2500 s
    PASS  macros       15 of 15 items passed, 2562 s
    PASS  gatesim      22 of 22 items passed, 2630 s
    PASS  drc          3 of 3 items passed, 3045 s
    PASS  mutants      2 of 2 items passed, 3217 s
    PASS  exceptions   3 of 3 items passed, 9781 s
    PASS  clocks       10 of 10 items passed, 9782 s
    PASS  constrained  19 of 19 items passed, 9782 s
    PASS  sdc          22 of 22 items passed, 9784 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its notes are those of record 11: DRC ran on 66 of the die's 330 windows
and left 40,644 markers in 13 rules that stock blocks also break unjudged;
the mutant that survives is the region filter of review finding W2 (29 of
30 caught, 20 of 20 in control logic); equivalence compares with
``scan_en`` at 0 and rests 1,640 of 36,082 compare points on 20,000 random
cycles; paths through the SRAM macros and the macros' power are estimates
from typical-only views and the specification's macro power.

Figures of the run (report of the run, the ones the README quotes):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS with the grade, func / shift
     - +31.6 ps / +9,122.6 ps (shift at 100 MHz)
   * - hold WNS at FF, func and shift
     - +10.5 ps
   * - synthesized cells / placed and routed instances
     - 77,742 (76,938 logic) / 114,320
   * - cell area, utilization after routing
     - 13,576 um2, 69.6%
   * - wire length, vias
     - 636,060 um, 969,949
   * - power at TT (macros at the specification's power)
     - 56.5 mW, 23.5 mW of it in the macros
   * - worst static drop
     - 1.48%
   * - clock insertion at SS, skew, port skew, clock slew
     - 266.9 ps, 25.3 ps, 14.3 ps, 34.8 ps
   * - timed endpoints, exceptions
     - 48,978, 1 (no endpoint excepted)
   * - line and branch coverage
     - 100%, 98.9%

Sign-off's 77,742 synthesized cells are the synthesis log's 77,757
instances without the 15 macros; ``make utilization`` counts the same 77,742
cells.

The port audit
--------------

The audit sessions of the two modes ran side by side here: shift from
17:41:38 and func from 17:45:10, ending at 19:46:57 and 19:56:01, on one core
each. With ``-j 2`` (record 08) and ``-j 3`` (record 11) they had run one
after the other. With six cores the whole run took 2 h 43 min, against 5 h
35 min at two.

make signoff
------------

After the verdict, ``make -k checks views views-check views-arcs`` ran the
project's own checks and built and checked the hand-off views. All passed:
clock layers, Vt mix (SLVT 5.2% of 114,320 instances), clock insertion and
skew (272.0 ps at SS, limit 380), utilization (59.9% at the start, 69.6%
routed), scan shift (1,872 shift cycles, 11,336 bits compared, none wrong),
the four-state reset check, the views check (30 checks) and the arc
comparison (largest difference 8.1 ps, the late clock-to-output at FF that
the integration notes describe).

The whole command took 3 h 08 min 47 s and exited 0; the largest resident set
of one process was 11.4 GB (GNU time).
