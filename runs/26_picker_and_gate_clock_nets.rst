Run 26: the picker's bound and the gate-feeding clock nets
==========================================================

Two faults in release 1.3's layout were mended in the sources and laid out
in one new run from synthesis at 833 ps, with no ECO: each lane of the
free-register picker could hold back a ready register for as long as
traffic lasted, and the clock nets that feed the clock gates were neither
held to M5 to M7 nor counted in the clock layer report.

The picker
----------

Each of the six picker lanes took the lowest ready tag of its class (tag
modulo 6) every cycle. With full bundles that write every slot and an
allocator that takes the register returned last, the core frees the same
low tags of a class again and again, so a higher tag that is pending free
with a zero reader count is never picked. The new fairness traffic in the
testbench shows it at both sizes on release 1.3's RTL:

::

    [328] ERROR cycle 69: p194 not returned by cycle 69, a candidate since cycle 14 (waited 55 cycles)
    [328] ERROR cycle 69: p194, pending free since the reset, not returned by E+56 (waited 55 cycles from E+1)
    [512] ERROR cycle 100: p197 not returned by cycle 100, a candidate since cycle 14 (waited 86 cycles)

Only 170 of the 296 registers free after reset had come back by the bound at
328, and 172 of 480 at 512. With the testbench's error limit lifted, one
register waited 3,045 cycles, the whole traffic phase.

Each lane now keeps the position of its last pick and takes the lowest ready
tag above it, or the lowest ready tag when none is above. A ready register
is then picked within ceil(P/6) cycles: the lane picks in every cycle while
the register waits, and its position rises with each pick until it passes
the register or wraps below it. The bound (55 cycles at 328, 86 at 512) is
in the interface's Reclamation section. The lane's position is 6 bits at
328, so the picker gained 36 flops and a second priority encoder per lane.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3's RTL
     - with the rotating start
   * - fairness at 328, longest wait (bound 55)
     - fails at 55 (p194)
     - 54 (p217)
   * - fairness at 512, longest wait (bound 86)
     - fails at 86 (p197)
     - 85 (p439)
   * - reclaim at 328 (now with the fairness traffic)
     - fails at 55 (p190)
     - 54
   * - every other run at 328, longest wait
     - not measured
     - 50 (p326, the last register free after reset)

The order of returns on ``fr_*`` is therefore no longer release 1.2's. The
differential simulation leaves ``fr_valid`` and ``fr_tag`` out and compares
the other 16 outputs with release 1.2's RTL.

The gate-feeding clock nets
---------------------------

The clock tree stage hangs every clock gate, and each regional copy of one,
on the net of its region's quadrant buffer, the net that also feeds the
region's tap buffer, and the tree builder adds buffers between that net and
the gates. None of these nets reaches a register, but the clock layer report
counted a net as leaf once it reached a clock gate's clock pin, and global
routing gave the M5 to M7 range only to nets whose loads were all buffers.
Now a net is leaf only where it reaches a register or macro clock pin, in
the report and in the routing range, which every other net of the tree gets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3's layout, old report
     - release 1.3's layout, new report
     - this run
   * - non-leaf clock nets
     - 71
     - 198 (71 held to M5 to M7)
     - 236, all held
   * - non-leaf wire below M5 beyond pin access
     - 0.00 um
     - 959.38 um in 121 runs (M3 and M4)
     - 0.00 um
   * - pin-access stubs
     - 13.63 um in 365
     - 61.27 um in 563
     - 39.01 um in 1,130

Release 1.3's layout was rebuilt at its release commit (DEF MD5
c0b82b50cf1c6117f9eb57c1c6941514) and read by the new report, which fails
on it.

The layout
----------

Synthesis gave 81,227 cells (10,845 registers), against 80,147 (10,809) in
release 1.3. The flow, its settings otherwise unchanged, routed with no
violation (DEF MD5 689662cbcb5ab83feee0ccab2608ece7, the same in the work
tree and in the clean clone). The failing setup endpoints before each stage's
repair, by class:

.. list-table::
   :header-rows: 1

   * - class
     - placement, release 1.3
     - placement, this run
     - global routing, release 1.3
     - global routing, this run
   * - readers
     - 569, -95.9 ps
     - 811, -139.2 ps
     - 1, -3.3 ps
     - 0
   * - reclaim
     - 1,729, -267.8 ps
     - 1,888, -313.0 ps
     - 3, -1.9 ps
     - 14, -18.7 ps
   * - ring
     - 764, -138.7 ps
     - 628, -173.9 ps
     - 1, -0.1 ps
     - 1, -0.9 ps
   * - restore
     - 275, -148.8 ps
     - 195, -164.6 ps
     - 0
     - 0
   * - snapshot, throttle, estimator, other
     - 113, -169.1 ps
     - 103, -174.0 ps
     - 0
     - 2, -3.1 ps
   * - all
     - 3,450
     - 3,625
     - 5
     - 17

The repairs cleared each stage. At global routing the misses were paths
from ``pin_resolve_ckpt[9]`` into the reclaim accumulators' clock gate and
the free-pending bits, none through the picker's new position registers.
The flow ended at +1.4 ps of setup and +8.9 ps of hold (release 1.3: +2.1 ps
and +9.8 ps), with 236 clock nets held to M5 to M7 (71 in release 1.3).
Global routing ended with no overflow, and detailed routing with no
violation.

Sign-off
--------

``make signoff`` ran with an empty HOME in a clean clone of commit 72e4ba7,
with an empty build folder, from 16:16. The flow rebuilt the DEF above byte
for byte, and both configurations ran side by side with ``--record`` and six
cores each. At 16:27 the kernel killed the 1.1 GHz run for memory (its main
process held 6.3 GB, beside about eleven timing sessions of up to 4 GB of
the two runs); nothing else ran on the machine. The 1.2 GHz run went on:

::

    PASS  lock, placement, size, design, structure, grid, crossings, equiv,
          lvs, macros, electrical, parasitics, slack, corners, bench,
          coverage, routing, power, ir, gatesim, rtl, drc, mutants,
          exceptions, clocks, constrained, sdc, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=81212 die_area_um2=29987 core_area_um2=29228
             cell_area_um2=13244 wire_length_um=6.588e+05 power_mw=54.378
             period_ns=0.833 setup_slack_ns=0.009908 hold_slack_ns=0.008746
             timed_endpoints=48618 exceptions=1 excepted_endpoints=0
             die_aspect=1.4981
    SIGNOFF PASS cru_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items: static drop 1.44% on VDD and 1.50% on VSS; mutants 28 of 30 and
19 of 20 in control (survivors 14, 31 and 96, as in releases 1.2 and 1.3);
port skew 23.6 ps at SS; 103,870 placed cells; clock slew at most 34.3 ps at
TT; the RTL check proves 9,205 of 10,845 next states and leaves 1,640 of
35,233 points (the reader deltas) to 20,000 random cycles; DRC ran on 66 of
330 windows. The ten worst setup endpoints are the squash walk's
``reclaim.walk_pending_q`` (+9.9 to +13.1 ps), as in release 1.3.

The 1.1 GHz run was started again by hand in the same clone and build
folder at 17:11, with four cores, while ``make signoff`` went on to its own
checks and views:

::

    PASS  lock, size, design, structure, grid, placement, equiv, lvs, macros,
          crossings, power, ir, coverage, parasitics, electrical, slack,
          corners, bench, routing, rtl, gatesim, drc, mutants, exceptions,
          clocks, constrained, sdc, goals
    N/A   frozen, rebuilt, antenna, levels, faults, record
    figures: synth_cells=81212 die_area_um2=29987 core_area_um2=29228
             cell_area_um2=13244 wire_length_um=6.588e+05 power_mw=51.825
             period_ns=0.909 setup_slack_ns=0.061153 hold_slack_ns=0.008746
             timed_endpoints=48618 exceptions=1 excepted_endpoints=0
             die_aspect=1.4981
    SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ended at 18:37, after 85 min. Static drop 1.34% on VDD and 1.40% on VSS,
mutants 28 of 30 and 19 of 20, the worst setup endpoint an input register
(``pin_read_tag[12]``, +61.2 ps).

``make signoff`` itself ended with exit status 2 and ``signoff: failed: a
sign-off run, own checks``: the killed run, and the utilization check below.
The Makefile now runs the two sign-off runs one after the other.

The project's checks and the views
----------------------------------

After the 1.2 GHz run, ``make signoff`` ran the project's own checks on the
routed layout:

* clock layers, with gate-feeding nets as non-leaf: 906 clock nets, 670 leaf
  and 236 non-leaf; non-leaf wire below M5 0.00 um, and 39.01 um in 1,130
  pin-access stubs; PASS;
* Vt mix: SLVT 22.9% of 103,870 instances (limit 32%); PASS;
* clock tree: flop insertion at SS 247.1 / 259.5 / 280.6 ps (min / mean /
  max), skew 33.6 ps; at TT 185.4 / 194.4 / 208.1 ps, at FF 150.5 / 157.4 /
  167.1 ps; the 1,372 registers on port paths within 22.1 ps (SS), 14.1 ps
  (TT) and 10.2 ps (FF) of their mean (bound 30 ps); the macros 14.9 ps
  ahead of the flops' mean at SS; PASS;
* utilization: 60.7% at the floorplan, 68.5% routed, 103,870 routed
  instances (goal 110,000): FAIL, ``starting utilization 60.7% is more than
  0.5 points from 60%``. The outline is release 1.2's and may not change, and
  the new picker added 132.2 um2 of cells to release 1.3's 11,004.7 um2
  (60.3%). The miss is a row of ``signoff/pending``;
* scan shift: 12 chains of 903 (chains 0, 4 and 8, which invert) and 904
  flops, 1,824 cycles, 11,043 bits compared, none wrong; PASS;
* four-state reset (296 of 296 registers freed, no unknown output) and the
  zero-flag proof; PASS;
* the floorplan check on the routed layout at the default chain spread: 45
  passed, 0 failed;
* the 11 hand-made mutants of the stall release: 11 of 11 caught;
* the long differential simulation against release 1.2's RTL, ``fr_valid``
  and ``fr_tag`` left out: 25 runs (the fairness run added), every compared
  output equal in every cycle;
* the power class report and the ten worst endpoints of each run. The 1.1
  GHz run's reports were made from the killed run's folder and were made
  again after its second run.

The views were built with timing models at both grades: ``make
views-check`` passed 42 checks, the model arcs lay within 8.0 ps of the
block at both grades (the FF late clock-to-output, -8.0 to -7.4 ps), and
``make abstract-compare`` found all 1,380 pins equal to release 1.2's.
``make port-paths`` on the same DEF: output registers up to 201.0 um from
their pins (``ren_stall``), ``ren_dst_old`` input registers up to 172.8 um.

Older commits
-------------

``signoff lock`` in clones of release 1.1's and release 1.2's commits ends
in ``LOCK FAIL`` for the missing ``signoff/cru_1200mhz.limits.toml`` alone,
now that the lock holds no testbench; at release 1.3's commit it passes.

What failed or was not run
--------------------------

``make signoff`` did not end in one clean pass: the 1.1 GHz run was killed
for memory and repeated by hand, and the utilization check fails as listed.
``signoff run --release`` was run on neither configuration. The
gate-feeding nets' wire below M5 is measured on release 1.3's layout and on
this one, not on the layouts of earlier releases.

Two earlier attempts stopped early. A first ``make signoff`` at commit
2c20440 was stopped 20 minutes in, after sign-off's design check failed on
``bench/runs: 13 runs (at most 12)``: the fairness run had been added as a
thirteenth run; it now runs inside the reclaim run (commit 72e4ba7). A
first CI run on commit 5303104 stopped after 447 s with ``SIGNOFF ERROR:
signoff/pending: cru:utilization:start must name one check of this
configuration``; the row's key now names no configuration.

``.ci/run`` on a clean clone of commit 97e7fbd with an empty HOME, alone on
the machine, passed in 1,288 s (21.5 min): sign-off's lock, design, bench
and mutant checks (the 1.2 GHz configuration) and lock, design and bench
(1.1 GHz), the testbench at 192, 384 and 512 registers and the fairness run
at 328, the flow through the routed repair (check-flow: +1.4 ps, +8.9 ps,
no router violation), equivalence, the early sign-off run, the floorplan
check, the view cases and the short differential simulation.
