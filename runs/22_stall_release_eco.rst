Run 22: the stall release ECO, the layout of release 1.2
=========================================================

Attempt F of the stall release ECO (record 21 holds A to E) is release 1.2's
layout. In the main work tree, from an empty build folder, ``make final``
rebuilt release 1.1's routed and repaired DEF byte for byte (MD5
2747345d526a8d25d54618ed286705ac) and ``make eco-final`` (at commit 4541808,
the stage script as in commit a97f15f) ran the ECO on its database in 1 min
29 s. It gave the DEF with MD5 347b0d36db4ecb47d34b75bee088810b, as did
every later build of the stage (again in the main work tree at commits
443f64b and 14235bd, and the clean-checkout builds of record 23).
``runs/cru_eco.png`` (``make eco-image``) shows the layout with the cells
that the ECO added in green: they sit west of the first pair of snapshot
banks, near the checkpoint ring's throttle and its configuration registers.

What the stage did
------------------

``flow/functional_eco.tcl`` on 11_eco's database, with the target netlist
of ``scripts/eco_netlist.py`` (the routed netlist with the input cones of
the changed register ``ren_stall`` and of the nine new registers, 2,244
gates, from the patched RTL's synthesis):

* the netlist update reused every net of the cones that the routed netlist
  already had; 63 gates of the new synthesis, 39 cells that the update made
  and the 9 new flops came in, and 44 cells went: the old throttle compare
  and the buffers on its nets, each named in ``signoff/cru_eco.toml``;
* the 9 new flops became scan flops (``SDFH``) under their own names, and
  were placed with the other new cells in free sites, every start cell held;
* each new flop was stitched into the chain just ahead of the nearest start
  scan flop on the free-running clock, and clocked from that flop's leaf net;
  no cell of the clock tree changed;
* repair of setup, hold and slew, with the start cells outside the changed
  registers' input cones held as they were: 12 slew buffers and 5 setup
  buffers, no hold buffer, nothing resized;
* incremental global and detailed routing of the changed nets, fill, DEF,
  netlist and parasitics; the router's check found no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (record 20)
     - release 1.2 (this run)
     - target
   * - cells added / removed / resized / moved
     - 
     - 128 / 44 / 0 / 0
     - at most 300 added
   * - nets rerouted
     - 
     - 389
     - recorded
   * - placed and routed instances without fill and taps
     - 99,474
     - 99,558
     - at most 100,000
   * - cell area
     - 12,890.1 um2
     - 12,899.3 um2
     - at most 12,930 um2
   * - power at TT, workload run, with 23.4 mW of macro power
     - 51.167 mW
     - 51.197 mW
     - at most 51.5 mW
   * - setup slack at SS with the grade, both modes
     - +23.7 ps
     - +18.9 ps
     - at least 0
   * - hold slack at FF
     - +7.7 ps
     - +7.7 ps
     - at least 0
   * - wire length
     - 644,575 um
     - 645,475 um
     - 
   * - scan chains
     - 12 of 900 flops
     - 10 of 900, one of 901, one of 908
     - 12 chains, shifted
   * - flops, of them behind clock gates
     - 10,800, 9,055
     - 10,809, 9,055
     - 

Sign-off, with ``--record``
---------------------------

``signoff run signoff/cru_eco.toml --record -j 8`` ran with an empty HOME
in the main work tree (the configuration of commit a492cf0) from 14:17 to
15:28 (1 h 10 min). Beside it ran ``make eco-checks`` and, from 14:56, the
clean-checkout run of record 23.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  structure    6 of 6 items passed, 100 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  frozen       7 of 7 items passed, 394 s
    PASS  bench        15 of 15 items passed, 440 s
    PASS  grid         7 of 7 items passed, 480 s
    PASS  parasitics   3 of 3 items passed, 495 s
    PASS  electrical   13 of 13 items passed, 497 s
    PASS  slack        36 of 36 items passed, 505 s
    PASS  corners      11 of 11 items passed, 514 s
    PASS  coverage     3 of 3 items passed, 522 s
    PASS  crossings    2 of 2 items passed, 535 s
    PASS  lvs          7 of 7 items passed, 568 s
    PASS  macros       15 of 15 items passed, 1092 s
    PASS  routing      6 of 6 items passed, 1185 s
    ERROR equiv        5 of 6 items passed, 1389 s
            error registers: 13 of 10809 registers' next states are undecided:
            readers.g_region[3].g_counter[304].delta_q[1], ... and 8 more
    PASS  power        3 of 3 items passed, 1392 s
    PASS  gatesim      24 of 24 items passed, 1395 s
    PASS  drc          3 of 3 items passed, 1562 s
    PASS  ir           2 of 2 items passed, 1610 s
    PASS  mutants      2 of 2 items passed, 1754 s
    PASS  rtl          7 of 7 items passed, 1940 s
    PASS  exceptions   3 of 3 items passed, 4207 s
    PASS  clocks       10 of 10 items passed, 4208 s
    PASS  constrained  19 of 19 items passed, 4208 s
    PASS  sdc          22 of 22 items passed, 4209 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cru_eco (not signed off): 28 passed; failed: equiv; not applicable:
    antenna, rebuilt, levels, faults, record

The equivalence failure: that configuration named the whole synthesis of
the patched RTL (79,983 cells) as the synthesized netlist. Its logic outside
the change is restructured against release 1.1's synthesis (the cell mix
differs in every family), while the ECO layout keeps 1.1's logic there, and
the proof's step left 13 next states of the reader deltas of counters 304 to
311 undecided (``points.txt``); an undecided point fails that check. The
configuration now names the patched synthesized netlist
(``build/eco/synth/cru_patched.v``, ``make eco-synth``, 81,575 cells):
release 1.1's synthesized netlist with the changed registers' input cones of
the patched RTL's synthesis, written by the same script as the ECO's target.
The rtl check, which compares the ECO layout's netlist with the patched RTL
itself, passed in the run above (every output, clock, reset and macro input
proved, and 9,169 of 10,809 next states; the 1,640 others, reader deltas
among them, rest on 64 random runs of 20,000 cycles, as in release 1.1), and
``make eco-equiv`` proves that netlist equal to the patched RTL in full.

The checks that read the synthesized netlist then ran again on the changed
configuration, with ``--record`` (``--only size,equiv,gatesim``, ``-j 8``,
from 15:44 to 15:49, ``--out build/signoff/cru_eco_renew``):

::

    PASS  size         2 of 2 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  gatesim      24 of 24 items passed, 278 s
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=81575
    SIGNOFF PARTIAL cru_eco (not signed off): 3 passed; not applicable: record; ...

This renewed the synthesized cell count of the record (79,983 to 81,575);
the other 18 figures are those of the run above.

Goals and items quoted elsewhere
--------------------------------

* goals: cells added 128 (at most 300), cell area 12,899 um2 (at most
  12,930), power 51.197 mW (at most 51.5), die 29,987 um2 and aspect
  1.4981, 6 instructions a cycle, lookup latency 4 and recovery latency 3
  cycles; nets rerouted 389, with no bound.
* frozen: ports, pins, pin order, outline, placement and clock tree
  unchanged but for the 44 removed cells and the 9 new flops that the
  configuration lists; every listed name matches a change.
* ir: VDD 1.4264% (9.98 mV) and VSS 1.399% (9.79 mV), both at
  ``clock_macro_10``.
* clocks: 10,824 clock pins in each mode; the 1,370 port registers within
  13.1 ps of their mean arrival at SS (bound 45.45 ps); clock slew 35.0 ps at
  TT (limit 60).
* mutants: the same draw as release 1.1's: 28 of 30 caught (2 others proved
  equivalent) and 19 of 20 in control (4 others proved equivalent); the
  survivors are 1.1's (14, 31 and 96). No mutant of the draw lies on a line
  that the patch adds, so the new logic has hand-made mutants of its own
  (below).
* coverage: 100% of 657 lines and 98.98% of 197 branches (release 1.1:
  645 lines and 98.95% of 191); the two branches not taken are on lines 283
  and 284 of the patched ring.
* drc: 66 of the die's 330 windows, no violation; 51,180 markers in 13 rules
  that stock blocks break too are not judged.
* bench: 15 of 15 items, the patched testbench's release test among them.

Worst endpoints
---------------

``make worst-endpoints SIGNOFF_NAME=cru_eco`` on the tables of the run
above. Setup at SS in func, against record 20's list for release 1.1:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoint
     - startpoint
     - in 1.1
   * - +18.9
     - ``ring.stall_hold_q/D``
     - ``pin_resolve_ckpt[8]``
     - new flop
   * - +23.7
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[1]``
     - ``capture_dst_arch[28]``
     - +23.7
   * - +24.6
     - ``snapshot.g_bank[4].bank_memory.macro/wdata_in[28]``
     - ``capture_dst_arch[25]``
     - +24.6
   * - +27.4
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[0]``
     - ``capture_dst_arch[28]``
     - +27.4
   * - +27.6
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[7]``
     - ``capture_dst_arch[28]``
     - +27.6
   * - +28.7
     - ``snapshot.g_bank[0].bank_memory.macro/wdata_in[30]``
     - ``capture_dst_arch[20]``
     - +28.7
   * - +28.9
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[4]``
     - ``capture_dst_arch[28]``
     - +28.9
   * - +29.0
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[3]``
     - ``capture_dst_arch[28]``
     - +29.0
   * - +29.1
     - ``ren_stall/D``
     - ``pin_resolve_ckpt[8]``
     - not among 1.1's ten (above +30.6)
   * - +29.1
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[2]``
     - ``capture_dst_arch[28]``
     - +29.2

The two endpoints that the change touched now lead or join the list: the
stall state ``ring.stall_hold_q`` at +18.9 ps and ``ren_stall`` at +29.1 ps,
both from the resolve pipeline's checkpoint IDs through the throttle's total
and its compare. The snapshot banks' write data keep release 1.1's slack.
Shift has the same endpoints against its 10 ns clock.

Hold at FF, both modes: the ten worst endpoints and their slack (+7.7 to
+9.0 ps) are release 1.1's, in the same order (record 20); no new flop or
cone gate is among them.

Power against release 1.1
-------------------------

``make power-classes SIGNOFF_NAME=cru_eco`` on the run's power table: 51.197
mW against 51.167, +0.030 mW. Flops 9.979 mW for 10,809, clock tree
buffers 5.204 mW, clock gates 1.458 mW, slew buffers 3.980 mW, setup
buffers 2.108 mW, hold cells 0.377 mW, port buffers 0.404 mW, other logic
4.217 mW, leakage 0.227 mW in all.

The project's checks on the ECO layout
--------------------------------------

``make eco-checks`` in the main work tree (from 14:18) and ``make
eco-check-floorplan``:

* clock insertion at SS 242.7 / 259.1 / 275.1 ps (min / mean / max) over
  10,809 flop clock pins, spread 32.4 ps; the 1,370 port-path registers
  within 13.5 ps of their mean at SS, 10.1 at TT and 8.5 at FF: every figure
  is release 1.1's;
* non-leaf clock wire below M5: 0.00 um, and 18.30 um in 486 pin-access
  stubs;
* SLVT 10.0% of 99,558 instances (LVT 25.6%, RVT 64.4%);
* utilization 60.1% on the floorplan, 67.3% routed; 99,558 routed instances
  against 100,000;
* scan shift through the 12 chains of the ECO netlist: 10,809 of 10,809 scan
  flops chained, lengths 900 (ten chains), 908 (chain 1, with eight of the
  new flops) and 901 (chain 2, with ``ring.stall_hold_q``), no mismatch, with
  the allowed spread of 10 flops (the check fails at its default of 1);
* reset check on the patched RTL: no unknown output; zero-flag proof: all
  row groups proven (it reads release 1.1's RTL, which the patch does not
  change there);
* floorplan check on the ECO DEF: 45 passed with a chain spread of 10; at
  the default spread of 1 the chain check fails.

Hand-off views from the ECO layout
----------------------------------

``make views views-check VIEW_RELEASE=1.2`` in the main work tree (10 min
52 s, with the four reports of the checks rebuilt on the way) wrote the
abstract, both timing models, both modes' constraints, the netlist, the
parasitics, the GDS and the reports from the ECO layout into
``build/views``, and its 30 view checks passed. ``make views-arcs
VIEW_RELEASE=1.2``: the models differ from the block by at most 7.9 ps at the
sampled ports, the same figures as release 1.1's (late clock-to-output at
SS +2.4 to +3.5 ps and at FF -7.9 to -7.3 ps; every setup and hold arc within
0.1 ps).

The new logic's own mutants
---------------------------

``make eco-mutants``: 11 hand-made mutants of the new lines
(``eco/mutants.tsv``), each built into the patched testbench and run on its
release, throttle, reset, recovery, capacity, workload and one stress run,
after an unmutated control copy. A list entry whose text does not occur
once in the patched RTL stops the check (``make eco-mutants-cases``, in CI).

The first run (``scripts/eco_mutants.py --jobs 2 --threads 4``, from 14:55
to 16:08, with the testbench patch of commit 4541808) caught 10 of 11:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it does
     - runs that failed
   * - control
     - none
     - none (passes)
   * - reset_zero
     - stall release resets to 0 instead of 255
     - throttle, stress
   * - csr_number
     - stall release written by register 5
     - release
   * - write_ignored
     - a write to register 4 has no effect
     - release
   * - write_bit7
     - bit 7 of the written value lost
     - release
   * - hold_ignored
     - release level used without a held stall
     - release
   * - compare_inverted
     - release level used only when above the limit
     - release, throttle, stress
   * - level_plus_one
     - held stall drops one above the release
     - release
   * - hold_never
     - stall state never set
     - release
   * - hold_always
     - stall state always set outside reset
     - release
   * - hold_from_cap
     - allocation cap stall also sets the stall state
     - none: survived
   * - recover_limit
     - a recovery compares against the limit alone
     - release

``hold_from_cap`` survived because each cap case of the release test also
held a throttle stall, so a stall state set by the cap alone never showed.
The release test got a case with the cap alone, the total (7) between the
release (1) and the limit (8): ``ren_stall`` must fall as soon as the cap
ends (commit 14235bd; 20 cases and 335 checks of ``ren_stall`` against the
throttle rule). On the mutant that case fails from the first cycle after
the cap (``ren_stall high, expected low (unprotected 7, limit 8, release
1, held 0 ...)``), and the unmutated copy passes. The whole list runs again
with the new case in record 23.

The sign-off run above used the testbench patch of commit 4541808, before
that case; the release run and ``make signoff`` of record 23 run the patched
testbench with it.

Equivalence and the release 1.1 testbench
-----------------------------------------

``make eco-equiv`` (the project's equivalence, with the patched RTL's
design file) passed in 51 s at four threads: the patched RTL against the
whole resynthesis in 31 s (registers free), and that resynthesis against
the ECO layout's netlist register by register in 17 s, both with
``scan_en`` held at 0. Together with sign-off's rtl check above, this is
the equivalence of the ECO netlist with the patched RTL. That this step
proves the whole resynthesis equal to the layout's netlist, where sign-off's
proof left 13 points undecided, shows those points to be a limit of that
proof's effort on differently built reader deltas, not a difference.

That the patched RTL equals release 1.1's while register 4 is never
written rests on simulation, not on a proof: ``make eco-bench-1.1`` built
release 1.1's testbench and model, unchanged, on the patched RTL and ran
its 11 runs (workload, recovery, throttle, reset, estimator, weak,
capacity, reclaim and three stress seeds). All 11 passed: the bench
compares the unit's outputs with release 1.1's model in every cycle, and
none of its runs writes register 4, so no test of it had to be named as
failing. What this leaves out: any state or input sequence that those runs
do not reach, scan mode, and the gate level (which the equivalences above
cover against the patched RTL, not against release 1.1's). The argument
behind it, which no proof checks: with register 4 never written it keeps
its reset value of 255, so the held level is never below the limit, and the
compare sees release 1.1's level in every cycle.

``make eco-bench`` ran the patched testbench at the other sizes (with the
testbench patch before the case that the mutants section adds; none of
these runs is the release test): at 192 registers the loops, capacity and
stress (seed 4) runs, and at 384 the capacity and stress (seed 5) runs,
all passed.
