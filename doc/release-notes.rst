Buncrana-CRU release notes
==========================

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
