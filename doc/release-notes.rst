Buncrana-CRU release notes
==========================

Since version 1.3
-----------------

The main line after version 1.3 holds two fixes (record 26), laid out anew
in one run from synthesis and signed off at both grades (record 27). They
are not yet a release.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - Each lane of the free-register picker starts its search above its last
       pick and wraps to its lowest ready tag. A register that is pending free
       with a zero reader count is on ``fr_*`` within ceil(P/6) cycles (55 at
       328). The order of returns on ``fr_*`` differs from releases 1.2 and
       1.3; every other output keeps release 1.2's cycle behaviour.
     - a lane that took its lowest ready tag could hold a higher one back for
       as long as lower ones kept coming, as with an allocator that takes the
       register returned last at full rate
   * - Clock nets that feed clock gates count as distribution: the router
       holds them to M5 to M7, and the clock layer report counts them as
       non-leaf.
     - they reach no register, yet the report counted them as leaf, and
       959 um of their wire ran on M3 and M4 in release 1.3's layout
   * - A new rule for the core: from cycle E on, the scheduler sends nothing
       for an instruction renamed before the reset. Reset the unit together
       with the scheduler.
     - a completion owed to an instruction of the old checkpoint 0 would
       count against the new checkpoint 0
   * - Synthesis runs at high effort with area as its goal: 79,894 cells
       (81,227 at medium effort), 60.5% of the core at the floorplan.
     - with the picker's registers and logic the cells filled the frozen
       outline to 60.7%, over the specification's 60% by more than the
       utilization check's 0.5 points

Version 1.3
-----------

Version 1.3 is the commit whose subject is "Release Buncrana-CRU 1.3". It is
a 1.2 GHz speed grade of release 1.2: the block closes at 833 ps at SS,
0.63 V and 100 C under the same aging grade, and the same layout is signed
off at 909 ps too, so that it replaces release 1.2 in either chip. Function,
outline, pins (positions, layers and order), modes and the cycle behaviour
at every port are release 1.2's; the chip swaps only the timing views.

The reason: the SoC's next derivative runs the application cores at 1.2 GHz.

What changed, with the reason for each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - Release 1.2's stall release folded into ``rtl/``, ``model/`` and
       ``tb/``; the patches in ``eco/`` and the ECO configuration left the
       main line
     - the testbench now equals the locked release 1.2 testbench, and the
       next releases build from one source
   * - One constraint file for both grades, chosen by ``CRU_GRADE``: 833 ps
       with port budgets of 376, 458 and 334 ps, or 909 ps with 410, 500 and
       365 ps; the configuration ``signoff/cru_1200mhz.toml`` with the grade's
       goals, and ``signoff/cru.toml`` at 1.1 GHz with the locked goals only
     - the grades differ in the period and the budgets alone, and each
       configuration and the flow set the grade, so no copy can drift
   * - Synthesis and layout at 833 ps, with 20 ps of setup margin kept by the
       placement repair and 5 ps by the routed repair
     - at 833 ps the release 1.2 flow ended at -4.5 ps on two reader-counter
       deltas, because the repairs stop at 0 ps and the clock tree and global
       routing then lose 14 ps to 16 ps (records 15 and 24)
   * - Every signal pin drawn where release 1.2's abstract has it, from a pin
       table generated from that abstract
     - the pin placer orders the pins by the netlist, and on the new
       synthesis it moved 1,350 of 1,380 pins (record 24, attempt B)
   * - Setup and hold repair behind the clock tree and at global routing by
       sizing, pin swaps, threshold swaps and unbuffering
     - hold repair mended the setup that its cells cost with the full
       repair, which added 17,984 buffers and took the block to 115,024
       instances (attempt C)
   * - Channels up to 20 um between facing macros held to half density in
       global placement (8 channels, 2 before)
     - detailed routing left 427 violations in the 18 um channel between the
       snapshot bank columns (attempt E)
   * - Failing endpoints by class in the placement and global-route reports
     - to follow the reader counters, snapshot write data, throttle,
       estimator, restore, port and other paths stage by stage (record 24)
   * - The power workload of the 1.2 GHz configuration runs at 833 ps
     - sign-off's power check requires the workload at the signed-off period
   * - A differential simulation of release 1.2's RTL against the current
       RTL on the testbench's stimulus, a comparison of the hand-off abstract
       with release 1.2's pins, the floorplan check on the routed layout, and
       the testbench built without the simulator's optimisation
     - to hold the cycle behaviour and the pins of a drop-in, and to keep CI
       near 30 minutes with two configurations
   * - The specification words the end of an allocation-cap stall as the
       interface does (review finding E5)
     - the two documents disagreed; the RTL follows the interface

Against its targets (record 25): at 1.2 GHz, setup +9.6 ps at SS and hold
+9.5 ps at FF in both modes, power 53.5 mW (goal 56.0), cell area 13,058 um2
(goal 14,200), 101,814 routed instances (goal 110,000), static drop 1.63%,
clock insertion 269.5 ps at SS, SLVT 22.8%, 12 scan chains of 900 and 901
flops shifted on the routed netlist; at 1.1 GHz on the same layout, setup
+51.4 ps and hold +9.5 ps, power 51.1 mW. Both configurations were signed
off in whole runs with ``--record`` on a clean checkout of commit 331cc51:
``SIGNOFF PASS cru_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The project's checks, the
hand-made mutants, the long differential simulation against release 1.2's
RTL (24 runs, no mismatch), the hand-off views at both grades and the
abstract's comparison with release 1.2's pins (all 1,380 equal) passed.
``signoff run --release`` was not run on this commit (record 25).

What an integrator must know: the timing views at both grades and the port
budgets of each are in *Buncrana-CRU integration notes*, sections Views and
Port budgets. No pin moved (``make abstract-compare``). The scan chains are
stitched anew by placement: nine of the twelve hold 901 flops and invert
their shifted data, three hold 900 (section Scan).

Releases 1.1 and 1.2 are rebuilt from their release commits (e4bd8a3 and
504f646). Check one out in a clone of its own with an empty build folder and
run ``make macro-views final`` for release 1.1's routed DEF, or ``make
macro-views final eco-final`` for release 1.2's ECO DEF; ``make signoff``
there runs that release's sign-off. Sign-off's lock step now fails at both
commits, because the lock holds release 1.2's testbench and the 1.2 GHz
limits, while their layouts still rebuild byte for byte (MD5
2747345d526a8d25d54618ed286705ac and 347b0d36db4ecb47d34b75bee088810b,
record 25).

Version 1.2
-----------

Version 1.2 is the commit whose subject is "Release Buncrana-CRU 1.2". It
adds configuration register 4, the stall release, and the throttle's stall
state (*Buncrana-CRU interface*, sections Configuration registers and
Throttle; *Buncrana-CRU specification*, section Release 1.2), as a
functional ECO on release 1.1's routed and repaired layout.

The reason: the core's rename stage asked for a programmable release level
on the throttle. In release 1.1 a throttle stall drops as soon as the count
of unprotected weak branches falls to the stall limit, and rises again with
the next bundle that adds a weak branch, so ``ren_stall`` can toggle every
few cycles near the limit. With a release level below the limit, a stall,
once raised, lasts until enough of those branches have resolved. With the
release at or above the limit, as after reset, the unit behaves as release
1.1 cycle for cycle, so software that never writes register 4 sees no
change.

How it was made, with its records:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - step
     - where and what it gave
   * - The change written into the specification and the interface, and
       reviewed case by case before the RTL patch
     - *Buncrana-CRU design review*, section Release 1.2 review: six
       findings, five fixed in the wording and covered by tests, one (the
       allocation cap's wording) left as noted there
   * - RTL, model and testbench changes as patches in ``eco/``, applied by
       ``make eco-src`` to copies; ``rtl/``, ``model/``, ``tb/``,
       ``constraints/`` and release 1.1's stage scripts unchanged
     - release 1.1's routed and repaired DEF still builds byte for byte
       (MD5 2747345d526a8d25d54618ed286705ac, record 22)
   * - The ECO stage (``flow/functional_eco.tcl``) on release 1.1's routed
       database: the changed registers' input cones of the patched RTL's
       synthesis, the dead cells swept, new cells placed with every start
       cell held, the new flops stitched into the nearest chain and
       clocked from their neighbour's leaf, repair held to the changed
       cones, incremental routing and fill
     - 128 cells added (nine of them the new flops), 44 removed, none
       resized or moved, 389 nets rerouted (record 22); five earlier
       attempts and what each decided are record 21
   * - Its own sign-off configuration, ``signoff/cru_eco.toml``, with the
       locked limits, the patched RTL and testbench, the patched
       synthesized netlist, ``[frozen]`` on release 1.1's routed DEF and
       release 1.2's goals
     - every check passed in record 22 once the configuration named the
       patched synthesized netlist: against the whole resynthesis the
       equivalence proof left 13 reader-delta next states undecided
   * - Tests: the patched testbench's release test (20 directed cases with
       335 checks of ``ren_stall`` against the throttle rule, covering each
       review case), 11 hand-made mutants of the new logic, the patched bench
       at 192 and 384 registers, and release 1.1's testbench unchanged on the
       patched RTL
     - all pass; one mutant, the allocation cap's stall setting the stall
       state, survived the first 19 cases and is caught by the twentieth,
       the cap alone (record 22)

Against its targets (record 22): cells added 128 (at most 300), cell area
12,899 um2 (at most 12,930), power 51.197 mW (at most 51.5, 51.167 in 1.1),
99,558 placed and routed instances (at most 100,000), setup +18.9 ps at SS
and hold +7.7 ps at FF in both modes, static drop 1.43% and 1.40%, clock
insertion 275.1 ps at SS, SLVT 10.0%, and 12 scan chains of 900 to 908
flops shifted on the routed netlist. ``signoff run --release`` on this
commit ended in SIGNOFF PASS with 30 checks passed, and ``make signoff`` on
a clean clone of it, with an empty build folder and an empty HOME, rebuilt
release 1.1's DEF and the ECO's DEF byte for byte and ended in SIGNOFF PASS
with 29 checks passed (a run with ``--record`` leaves the record check
out), the project's checks, the hand-made mutants and the hand-off views
from the ECO layout passing after it (record 23).

What an integrator must know: register 4 and what to write to it are in
*Buncrana-CRU integration notes*, section Configuration; the chains'
lengths, and that chain 2 now inverts its shifted data, in section Scan.

At release 1.2, the same Makefile built release 1.1's layout first on the way
to the ECO (``make final``), and ``make signoff-1.1`` signed it off. From
release 1.3 on, both are rebuilt from their release commits.

Version 1.1
-----------

Version 1.1 is the commit whose subject is "Release Buncrana-CRU 1.1". It
takes power and cell area out of release 1.0.1 with no change at the ports:
the same behaviour, pins, outline, modes and constraints. Its layout is run
19's (routed and repaired DEF MD5 2747345d526a8d25d54618ed286705ac).
``signoff run --release`` on commit 1eb2560 ended in SIGNOFF PASS with 29
checks passed, and ``make signoff`` on a clean clone of that commit, with
an empty build folder and an empty HOME, rebuilt the routed DEF byte for
byte and ended in SIGNOFF PASS with 28 checks passed (a run with
``--record`` leaves the record check out), the project's checks and the
hand-off views passing after it (record 20). Against its targets:
power at TT in the workload run 51.2 mW (limit 51.5, 56.5 in 1.0.1), cell
area 12,890 um2 (12,900, from 13,576), 99,474 placed and routed instances
(100,000, from 114,320), setup +23.7 ps at SS and hold +7.7 ps at FF (both
modes), static drop 1.43% and 1.40%, clock insertion 275.1 ps at SS,
SLVT 10.0%, and 12 scan chains of 900 flops shifted on the routed netlist.

What changed since 1.0.1, with the reason for each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - Clock gates on the reader deltas (by row) and counts (by pair), on
       the ring's pending counts and older totals (by ID) and on the shadow
       map (by entry): 304 gates, 4,824 flops
     - these flops drew 6.8 mW of clock-pin power every cycle while they
       rarely change (record 17, from the power class report of 1.0.1)
   * - Each reader count's zero flag decoded from the count
     - it always equals the count's zero detect; 328 free-clock flops and
       0.47 mW less, and the starting utilization of the fixed outline back
       to 60.1% (record 17)
   * - Placement repair by sizing, threshold swaps and unbuffering, and
       half-density channels between facing macros in global placement
     - the plain repair inserted 21,600 buffers to hold 44 ps of margin that
       later stages use only 15 to 20 ps of; the channels routed clean only
       when thinned (record 15)
   * - Channels between facing banks widened (vector banks 12 to 16 um,
       snapshot banks 14 to 18 um) and global placement at 85% density
     - denser placement needs fewer repair buffers, and routed clean only
       with the wider channels; the cell area and instance limits are met
       (record 19)
   * - Full adders at SLVT and scan flops sized up before the first slew
       repair
     - the kit's one adder and the scan flops, which synthesis may not size,
       left 2,300 more slew buffers (record 16)
   * - The outline held at release 1.0's 516 rows of 3,885 sites
     - it was sized from the cell area, which the gates changed; the
       outline is part of the interface
   * - The layout scripts keep to OpenROAD's commands and options; the
       router's own options come from ``tools/tools.mk``
     - review finding; release 1.0.1 rebuilds byte for byte (record 14)
   * - Power class report, worst endpoints of a sign-off run, equivalence
       with release 1.0.1's RTL, the zero-flag proof, and a second reset in
       the reset check
     - to measure the power, name the worst paths, and show that no
       register value changed (records 17 and 18)
   * - Release 1.1 targets in the specification and as goals
     - the targets of this release

To rebuild release 1.0.1, check out its commit (subject "Release
Buncrana-CRU 1.0.1") in a clone of its own and run ``make signoff`` there
with an empty build folder: its RTL, flow and tool options are all in that
commit, and the routed and repaired DEF it builds has MD5
06fe7425a891be1ef79a84864dcd2805 (records 12 and 14).

Version 1.0.1
-------------

Version 1.0.1 is the commit whose subject is "Release Buncrana-CRU 1.0.1". It
is version 1.0 signed off: the RTL, constraints, flow and layout are 1.0's
(the layout of commit 0b9706e), and its figures come from ``make signoff`` on
a clean checkout of commit 5ead63d with an empty build folder (record 12).
That run rebuilt the routed layout byte for byte, and its whole sign-off
ended in SIGNOFF PASS with 28 checks passed, clocks, sdc, constrained,
exceptions, goals and the record among them; the project's own checks and the
hand-off views passed after it. ``signoff run --release``, on commit e072c44
with the record of the release layout, ended in SIGNOFF PASS with 29 checks
passed (record 13).

What changed since 1.0, with the reason for each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - The pending list is empty
     - its six rows stood only for checks that no whole run had reached on
       the release layout; record 12 passed them all
   * - ``runs/signoff.csv`` holds the release layout's figures
     - it held those of the layout of record 07, 2.9% apart in cell area,
       over the 2% that sign-off's record check allows
   * - ``make signoff`` fails on a verdict other than SIGNOFF PASS, after
       running every own check, and runs sign-off on six cores
       (``SIGNOFF_JOBS``)
     - it ignored the verdict; on six cores the port audits of the two modes
       run side by side, and the whole command took 3 h 09 min (record 12),
       where the sign-off run alone took 5 h 35 min on two (record 08)

Version 1.0
-----------

Version 1.0 is the commit whose subject is "Release Buncrana-CRU 1.0". Its
layout is that of commit 0b9706e ("Take the clock-layer miss off the pending
list"), run 10's layout with the scan-enable repair of run 11, and its
figures come from the whole sign-off run on that layout (record 11) and from
the project's own checks on it.

Version 1.0 is not signed off. The whole run passed every check that it
reached before the release was cut, but sign-off's port audit, one session for
each mode and 4 h 18 min for both, keeps clocks, sdc, constrained, exceptions,
goals and record from being judged within a working session. They stand in
``signoff/pending``, with the project's stand-in checks, which pass.
``signoff run --release`` was not run: it needs those checks and a record of
the release layout.

The RTL is unchanged since RTL freeze (commit 6bfd44a, "Set PHYS_REGS to
328"). What changed since then, with the reason for each:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - Clock tree, global and detailed routing, routed repair and GDS stages
       added to the flow, with a trunk and H-tree of the project's own
     - the layout stopped at placement at RTL freeze
   * - Macros placed with their M4 pins on the track pitch, and the scan
       enable's tree freed from case analysis around each repair
     - the router could not reach 3,475 macro pins, and sign-off found 4,331
       scan-enable pins at 300 ps (run 03)
   * - Upper clock tree routed without the double-spacing rule, and held to
       M5 to M7 by the router's per-net layer range in detailed routing too
     - the router dropped the rule near pins and joined close buffer pins on
       M3 and M4, leaving non-leaf clock wire below M5 (runs 05 and 10)
   * - Dense M5 straps over every macro, and sign-off SRAM views without the
       kit's placeholder power
     - static drop was 8.2% at the snapshot banks (runs 06 and 07)
   * - Aging derate multiplied with on-chip variation (1.113, 1.166) instead
       of added (1.11, 1.16)
     - the sum left about 0.3% of every path unaged
   * - Scan chains stitched again after the clock tree, leaf by leaf, with
       their pins spread under the chains, and hold repair allowed the kit's
       delay cells
     - 6,639 hold cells fell to 3,045 (run 10)
   * - Hand-off views built by make and checked against the layout and the
       RTL; a report of the port paths
     - hand-off to chip integration
   * - Testbench: directed runs for review weaknesses W1 and W2, and checks of
       the vector store queue and the reader counts inside the unit in the
       project's own runs
     - W1 was reasoned and W2's mutant survived without a test
   * - Equivalence of the final netlist with the RTL, in two steps
     - a single proof found no register pairing within 25 minutes
   * - The lock's frozen outline as goals, and tool time-outs ten times longer
     - the outline joined the limits at RTL freeze, and the port audit of the
       first whole sign-off did not finish (run 06)

The open items of 1.0 were the six pending rows named above; version 1.0.1
closed them.
