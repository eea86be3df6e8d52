Run 23: release 1.2 signed off
==============================

The commit "Release Buncrana-CRU 1.2" (504f646) holds release 1.2's
patches, ECO stage, configuration, the record of run 22 and its documents.
On it ran ``signoff run --release``, ``make signoff`` from a clean checkout
and CI from a clean checkout, side by side from 16:46 (CI from 17:26).
Nothing in the design, constraints or flow changed after that commit.

The release run
---------------

``signoff run signoff/cru_eco.toml --release -j 8`` ran with an empty HOME
in a clone of commit 504f646 whose build folder was a copy of the main work
tree's (release 1.1's layout, the ECO layout, its GDS, the patched sources
with the testbench of commit 14235bd, the patched synthesized netlist and
the SRAM views for sign-off), from 16:46. It took 1 h 32 min, exited 0, and
the largest resident set of one process was 11.0 GB (GNU time). Its group
lines, each with the time from the start at which it finished:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  frozen       7 of 7 items passed, 409 s
    PASS  equiv        6 of 6 items passed, 508 s
    PASS  parasitics   3 of 3 items passed, 558 s
    PASS  electrical   13 of 13 items passed, 560 s
    PASS  slack        36 of 36 items passed, 568 s
    PASS  lvs          7 of 7 items passed, 587 s
    PASS  corners      11 of 11 items passed, 588 s
    PASS  crossings    2 of 2 items passed, 801 s
    PASS  power        3 of 3 items passed, 1352 s
    PASS  ir           2 of 2 items passed, 1574 s
    PASS  routing      6 of 6 items passed, 1652 s
    PASS  bench        15 of 15 items passed, 1653 s
    PASS  gatesim      24 of 24 items passed, 1730 s
    PASS  macros       15 of 15 items passed, 1730 s
    PASS  coverage     3 of 3 items passed, 1747 s
    PASS  drc          3 of 3 items passed, 1857 s
    PASS  mutants      2 of 2 items passed, 2079 s
    PASS  rtl          7 of 7 items passed, 2697 s
    PASS  exceptions   3 of 3 items passed, 5500 s
    PASS  clocks       10 of 10 items passed, 5501 s
    PASS  constrained  19 of 19 items passed, 5501 s
    PASS  sdc          22 of 22 items passed, 5503 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=81575 die_area_um2=29987 core_area_um2=29228 cell_area_um2=12899
             wire_length_um=6.4548e+05 power_mw=51.197 period_ns=0.909 setup_slack_ns=0.018869
             hold_slack_ns=0.007681 timed_endpoints=48490 exceptions=1 excepted_endpoints=0
             die_aspect=1.4981
    SIGNOFF PASS cru_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of record 22 in every recorded figure. Goals:
cells added 128 (at most 300), cell area 12,899 um2 (at most 12,930), power
51.197 mW (at most 51.5), die 29,987 um2 and aspect 1.4981, 6 instructions
a cycle, lookup latency 4 and recovery latency 3 cycles; nets rerouted 389.
Frozen: ports, pins, pin order, outline, placement and clock tree unchanged
but for the 44 listed removed cells and the 9 listed new flops. Bench: 15 of
15 items, with the release test's 20 cases. Mutants: the same draw and
survivors as record 22 (28 of 30, 19 of 20). Coverage: 100% of 657 lines and
98.98% of 197 branches. RTL: as in record 22, 1,640 of 35,125 compare points
(reader deltas among them) rest on 64 random runs of 20,000 cycles. DRC: 66
of 330 windows, no violation.

CI from a clean checkout
------------------------

``.ci/run`` on a clean clone of commit 504f646, with an empty build folder
and an empty HOME, from 17:26 beside the two runs of this record: it passed
in 1,676 s (27.9 min; largest resident set 2.8 GB). It rebuilt release
1.1's routed DEF and the ECO's DEF byte for byte (MD5
2747345d526a8d25d54618ed286705ac and 347b0d36db4ecb47d34b75bee088810b), and
ran, besides release 1.1's part, the ECO through its detailed route, the
hand-made mutant list's failing case, the router and slack checks of the
ECO layout, sign-off's lock, design and bench on the ECO configuration (lock
not applicable there: the clone has no locked copy beside it) and ``make
eco-equiv``.

The new logic's mutants, again
------------------------------

``make eco-mutants`` in the main work tree at commit 14235bd (the
testbench with the cap-alone case), from 16:25 to 16:54, six copies at a
time: the control passed its 7 runs and all 11 mutants were caught, each by
the same runs as in record 22's first run and ``hold_from_cap`` by the
release test.

Whole ``make signoff`` from a clean checkout
--------------------------------------------

``make signoff`` (``SIGNOFF_JOBS`` 6) ran on a clean clone of commit
504f646 with an empty build folder and an empty HOME, from 16:46, beside
the release run and, from 17:26, CI.

Rebuild: the SRAM views for sign-off, synthesis, release 1.1's flow from
the floorplan to the routed repair and its GDS, the patched sources, the
patched RTL's synthesis, the ECO's target netlist and stage, its GDS and
the patched synthesized netlist took from 16:46 to 16:56:39. Both routed
DEFs came out byte for byte (MD5 2747345d526a8d25d54618ed286705ac and
347b0d36db4ecb47d34b75bee088810b).

Sign-off of ``signoff/cru_eco.toml`` with ``--record``, from 16:56 to
18:36 (1 h 40 min at ``-j 6``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 88 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  structure    6 of 6 items passed, 120 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  frozen       7 of 7 items passed, 415 s
    PASS  lvs          7 of 7 items passed, 637 s
    PASS  equiv        6 of 6 items passed, 872 s
    PASS  electrical   13 of 13 items passed, 976 s
    PASS  parasitics   3 of 3 items passed, 983 s
    PASS  crossings    2 of 2 items passed, 988 s
    PASS  slack        36 of 36 items passed, 991 s
    PASS  corners      11 of 11 items passed, 994 s
    PASS  coverage     3 of 3 items passed, 1216 s
    PASS  power        3 of 3 items passed, 1340 s
    PASS  bench        15 of 15 items passed, 1427 s
    PASS  ir           2 of 2 items passed, 1826 s
    PASS  routing      6 of 6 items passed, 1939 s
    PASS  macros       15 of 15 items passed, 1966 s
    PASS  gatesim      24 of 24 items passed, 2356 s
    PASS  drc          3 of 3 items passed, 2574 s
    PASS  mutants      2 of 2 items passed, 2870 s
    PASS  rtl          7 of 7 items passed, 3047 s
    PASS  exceptions   3 of 3 items passed, 6002 s
    PASS  constrained  19 of 19 items passed, 6003 s
    PASS  clocks       10 of 10 items passed, 6003 s
    PASS  sdc          22 of 22 items passed, 6004 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=81575 die_area_um2=29987 core_area_um2=29228 cell_area_um2=12899
             wire_length_um=6.4548e+05 power_mw=51.197 period_ns=0.909 setup_slack_ns=0.018869
             hold_slack_ns=0.007681 timed_endpoints=48490 exceptions=1 excepted_endpoints=0
             die_aspect=1.4981
    SIGNOFF PASS cru_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal the release run's, and the file it wrote equals the
committed ``runs/signoff.csv``. A run with ``--record`` leaves the record
check out, so it passed 29 checks to the release run's 30.

After the verdict, ``make -k checks eco-check-floorplan power-classes
worst-endpoints eco-mutants`` with the ECO's files, then ``make -k views
views-check views-arcs VIEW_RELEASE=1.2``, in the same clone:

* clock insertion at SS 242.7 / 259.1 / 275.1 ps over 10,809 flop clock
  pins, spread 32.4 ps; the 1,370 port-path registers within 13.5 ps of their
  mean at SS; non-leaf clock wire below M5 0.00 um (18.30 um in 486
  pin-access stubs); SLVT 10.0% of 99,558 instances; utilization 67.3%
  routed, 99,558 instances against 100,000: all passed, with record 22's
  figures;
* scan shift: 12 chains of 900 to 908 flops, 1,832 cycles, 11,175 bits, none
  wrong; reset check: no unknown output; zero-flag proof: all 46 proofs passed (two small sizes and 44 row groups);
  floorplan check on the ECO DEF: 45 passed;
* power classes 51.197 mW in all, and the worst endpoints, equal to record
  22's;
* the hand-made mutants: the control passed and all 11 mutants were
  caught, as in the main work tree's rerun above (done at 19:21);
* views from the ECO layout: the abstract, both timing models (each in a
  session with only its own corner loaded), both modes' constraints, the
  netlist, the parasitics, the GDS and the four reports, listed in the
  manifest at commit 504f646 (19:22); 30 view checks passed, and the models
  differ from the block by at most 7.9 ps at the sampled ports, as in record
  22.

``make signoff`` exited 0 after 2 h 36 min (GNU time; largest resident set
of one process 11.7 GB). The clone's work tree was clean afterwards: the
record it wrote equals the committed one.
