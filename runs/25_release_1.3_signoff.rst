Run 25: release 1.3 signed off at both grades
=============================================

``make signoff`` ran with an empty HOME in a clean clone of commit 331cc51,
with an empty build folder, from 22:25. The commit holds the flow, the
constraints and both configurations of release 1.3; later commits changed
only records and documents. The flow rebuilt the routed DEF of record 24's
attempt F byte for byte (MD5 c0b82b50cf1c6117f9eb57c1c6941514) and the
stream, and both configurations then ran side by side with ``--record`` and
six cores each.

The 1.1 GHz configuration
-------------------------

``signoff run signoff/cru.toml -j 6 --record`` ended at 23:39:

::

    PASS  lock, size, placement, design, structure, grid, equiv, lvs,
          crossings, coverage, bench, electrical, parasitics, slack, corners,
          routing, power, ir, macros, gatesim, drc, rtl, mutants, exceptions,
          clocks, constrained, sdc, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=80132 die_area_um2=29987 cell_area_um2=13058
             wire_length_um=6.575e+05 power_mw=51.055 period_ns=0.909
             setup_slack_ns=0.051412 hold_slack_ns=0.00951 timed_endpoints=48478
             exceptions=1 excepted_endpoints=0 die_aspect=1.4981
    SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1.2 GHz configuration
-------------------------

The first ``signoff run signoff/cru_1200mhz.toml -j 6 --record`` of ``make
signoff`` was killed by the kernel for memory at 22:32, 7 minutes in, when
CI's two sign-off runs, its testbench builds and its flow ran beside the two
whole runs; its group lines up to then all passed. ``make signoff`` went on
with the 1.1 GHz run and everything after it, and ended with exit status 2
for the killed run alone. The same run was repeated in the same clone and
build folder from 23:14, with ``-j 12``. At 00:08, 54 minutes in and with
every group but the port audits, goals and record passed, the kernel killed
it too: a ``make -n signoff`` in the main work tree had run the recipe, since
make runs a recipe line that calls ``$(MAKE)`` even under ``-n``, and so had
started two more whole runs. The Makefile now keeps the sign-off runs on a
recipe line of their own (a later commit than 331cc51; the recipe does the
same work). The run was started a third time, alone, at 00:34:

::

    PASS  lock, size, placement, design, grid, structure, bench, crossings,
          macros, equiv, coverage, lvs, electrical, parasitics, slack,
          corners, power, gatesim, routing, drc, ir, mutants, rtl,
          exceptions, constrained, clocks, sdc, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record
    figures: synth_cells=80132 die_area_um2=29987 cell_area_um2=13058
             wire_length_um=6.575e+05 power_mw=53.54 period_ns=0.833
             setup_slack_ns=0.00962 hold_slack_ns=0.00951
             timed_endpoints=48478 exceptions=1 excepted_endpoints=0
             die_aspect=1.4981
    SIGNOFF PASS cru_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record




The project's checks and the views
----------------------------------

After the 1.1 GHz run, ``make signoff`` ran the project's own checks on the
routed layout, all passing:

* clock layers: non-leaf clock wire below M5 0.00 um, and 13.63 um in 365
  pin-access stubs;
* Vt mix: SLVT 22.8% of 101,814 instances (limit 32%);
* clock tree: flop insertion at SS 228.2 / 246.9 / 269.5 ps (min / mean /
  max), skew 41.3 ps; at TT 171.5 / 185.4 / 202.7 ps, at FF 139.5 / 150.7 /
  164.9 ps; the 1,371 registers on port paths within 24.0 ps (SS), 17.8 ps
  (TT) and 14.9 ps (FF) of their mean arrival (bound 30 ps); insertion at SS
  269.5 ps (limit 380 ps); the macros' mean arrival 240.1 ps at SS;
* utilization: 60.3% at the floorplan, 101,814 routed instances without
  fill and taps (goal 110,000);
* scan shift: 12 chains of 900 (chains 0, 4 and 8) and 901 flops, 1,818
  cycles, 11,007 bits compared, none wrong;
* four-state reset, and the zero-flag proof;
* the floorplan check on the routed layout at the default chain spread: 45
  passed, 0 failed;
* the 11 hand-made mutants of the stall release: 11 of 11 caught, the
  control passing;
* the long differential simulation against release 1.2's RTL: 24 runs, every
  output equal in every cycle (build 44 s, runs 45 s);
* the power class report and the ten worst endpoints of each run.

The views were built from the routed layout with timing models at both
grades; ``make views-check`` passed 42 checks, the model arcs lay within
7.6 ps of the block at both grades (the FF late clock-to-output, as in
earlier releases), and ``make abstract-compare`` found all 1,380 pins equal
to release 1.2's.

Older releases and CI
---------------------

From an empty build folder and an empty HOME, a clone of release 1.1's
commit (e4bd8a3) rebuilt its routed DEF (MD5
2747345d526a8d25d54618ed286705ac) with ``make macro-views final`` in 307 s,
and a clone of release 1.2's commit (504f646) rebuilt that DEF and its ECO
DEF (MD5 347b0d36db4ecb47d34b75bee088810b) with ``make macro-views final
eco-final`` in 417 s. ``signoff lock`` in both clones ends in ``LOCK FAIL``:
``tb/cru_tb.sv`` differs from the locked release 1.2 testbench and
``signoff/cru_1200mhz.limits.toml`` is missing.

``.ci/run`` on a clean clone of commit 331cc51 with an empty HOME passed in
1,444 s (24.1 min), beside ``make signoff``. A first CI run on commit
dd48eea, before the pins and the repairs changed, passed in 1,505 s.

What was not run
----------------

``signoff run --release`` was not run on the release commit for either
configuration: with the third 1.2 GHz run ending at 01:35, the two release
runs (about 1 h 30 min each, record 23) did not fit into the session. The
records in ``runs/signoff.csv`` are those of the two whole runs above, so a
release run on the release commit can be made as it stands. CI was not run
again on the release commit, whose changes after commit 331cc51 are the
Makefile's sign-off recipe, records and documents.

