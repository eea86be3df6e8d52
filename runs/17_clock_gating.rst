Run 17: clock gates on the reader counts, the ring and the shadow map
=====================================================================

The power class report of release 1.0.1 (``runs/power_classes_1.0.1.txt``,
from the power table of record 12) puts 15.3 of the 33.1 mW of logic and
clock power in the flops, almost all of it clock-pin power that is paid every
cycle. 6,897 of the 11,128 flops ran on the free clock, and the largest free
groups rarely change in the workload run:

.. list-table::
   :header-rows: 1

   * - free-clock group (1.0.1)
     - bits
     - power (mW)
     - toggles a bit a cycle
   * - reader counts (``count_q``)
     - 1,968
     - 2.77
     - 0.010
   * - reader deltas (``delta_q``)
     - 1,640
     - 2.41
     - 0.041
   * - ring pending counts and older totals
     - 928
     - 1.25
     - 0.009 to 0.035
   * - shadow map
     - 288
     - 0.40
     - 0.051

Change
------

These 4,824 flops now sit behind 304 clock gates of the ``cru_clock_gate``
wrapper (commits "Gate the clocks of the reader counts ..." and "Keep the
gated ring and map registers local ..."):

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - enable
   * - deltas, by predecoded row of a region
     - 44
     - reset, a valid tag in the row, or a delta of the row not zero
   * - counts, by pair of counters
     - 164
     - reset, or a delta of the pair not zero
   * - pending counts, by ID
     - 32
     - reset, a recovery, a bundle in the decision stage at the open or next
       ID, or a completion to the ID
   * - older totals, by ID
     - 32
     - reset, any unprotected resolve, or a bundle in the decision stage at
       the next ID
   * - shadow map, by entry
     - 32
     - reset, a restore, or a write of the entry by the decided bundle

Each enable is low only where the register's next value equals its present
one, so no register changes value. The enables come from registers or from
short decodes, off the adders and the decision. A first form enabled each
counter from its own 24 match bits and its new delta. That put the ICG's
early enable check on the end of the adder path, and synthesis rebuilt the
counters to meet it (84,104 cells against 77,757). The row and pair enables
cost 1,600 cells.

Function
--------

* The testbench passes at 328 registers (11 runs), at 192 (3 runs) and at
  384 (2 runs), with ``scripts/bench.sh``.
* Sign-off's bench, coverage and mutant groups passed on the gated RTL
  (``--only lock,design,bench,coverage,mutants,rtl,structure``). The
  region-filter mutant of W2 survives as before. Two new mutants survived:
  the reset inverted in a count gate's enable, and a regional tag gate's
  enable stuck at 1. The second is equivalent (the tag copies are read only
  under their valid bits). The first is not: after a reset that meets a
  count that is not zero and a delta that is, the count is never cleared.
  The testbench resets only from power-up, so the reset check now resets a
  second time after 24 cycles of reads, and requires all 296 registers
  freed. The mutant frees 284 there and fails, the design frees 296.
* The RTL check of that run stopped on the ring's arrays, which were
  written from 32 clocked blocks and read as a memory without a view. Each
  block now holds its own register (``pending_added_q``,
  ``pending_completed_q``, ``older_q``, ``entry_q``).
* ``make equiv-release`` proved the synthesized netlist of the gated RTL
  equal to release 1.0.1's RTL with ``scan_en`` at 0, in 326 s, with no
  option for the gates. A copy with one ``count_q`` bit inverted ended
  NOT-EQUIVALENT.
* The review of the change is in *Buncrana-CRU design review*, section
  Clock gating review of release 1.1.

Power
-----

Sign-off's power check alone (``--only power``) on the gated netlist, first
with release 1.0.1's layout scripts, then with placement repair by sizing
and threshold swaps (record 15):

.. list-table::
   :header-rows: 1

   * - class (mW)
     - 1.0.1 (record 12)
     - gated, 1.0.1 flow
     - gated, record 15 flow
   * - flops
     - 15.33
     - not split
     - 10.27
   * - clock tree buffers
     - 6.60
     - not split
     - 5.34
   * - clock gates
     - 0.44
     - not split
     - 1.37
   * - slew repair buffers
     - 3.20
     - not split
     - 3.69
   * - setup repair buffers
     - 2.94
     - not split
     - 2.48
   * - hold cells, port buffers, other logic, macro outputs
     - 4.63
     - not split
     - 4.97
   * - logic and clock
     - 33.14
     - 28.19
     - 28.12
   * - total with the macros
     - 56.54
     - 51.59
     - 51.52

The gated flops draw 0.74 uW each against 1.75 uW for a free one, and 9,055
flops are now gated. The 481 gates themselves draw 1.37 mW.

Not done
--------

The starting utilization of the fixed outline rises from 59.9% to 60.7%
(11,126 um2 of cells at scan size), outside the project's 0.5-point band
around 60%. Synthesis at higher effort, for area, and with four seeds gave
the same area within 30 um2.
