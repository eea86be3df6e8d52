Buncrana-CRU design review
==========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it step by step
and reported only the faults that they could show with a failing case. The plan
was fixed for every row below, and the rules that resulted are stated in
*Buncrana-CRU interface* and explained in *Buncrana-CRU specification*.

The last column names the testbench run or the flow run that covers each row.
Runs of the testbench are selected with ``+test=NAME``, where ``workload`` is
the sustained workload and the other runs group the directed cases by unit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The head checkpoint's last branch completes in the same cycle as its
       mispredict, or one cycle earlier. The count reaches zero, the
       checkpoint commits and frees registers that the restored map still
       holds, and its ID can be reused before the restore reads its row.
     - high
     - A branch never completes before it resolves. No checkpoint commits in
       the two cycles after a mispredict is registered.
     - ``+test=recovery``
   * - R2
     - A protected branch of a closed checkpoint K mispredicts. K's own
       allocations are in no map and are never walked, so they leak. About ten
       such recoveries empty the pool.
     - high
     - The restored checkpoint is squashed like the younger ones. Its open
       accumulator is freed directly, or its closed row is walked.
     - ``+test=recovery``, and register conservation at the end of every run
   * - R3
     - Stall limit 1 and the ring full. The open checkpoint holds two
       unprotected weak branches when its own opening branch mispredicts. The
       squashed branches never resolve, the count stays at 2 and rename stalls
       for good.
     - high
     - A recovery clears the unprotected counts of the restored and younger
       checkpoints. Every count starts from zero when its ID opens.
     - ``+test=throttle``
   * - R4
     - 192 registers, forced interval 256, and a long loop of strong branches
       that all write registers. The open head checkpoint takes all 160 free
       registers before it closes, and nothing can free one.
     - high
     - A forced open also happens at P-64 allocations. With no free ID, rename
       stalls (the sealing first chosen was replaced, see S3).
     - ``+test=loops`` on a 192-register build
   * - R5
     - The floorplan put three 64x256 banks in the east half, 105 um wide,
       where they need 136 to 148 um with channels, and left no room for the
       reclamation logic.
     - high
     - The vector banks form a row along the north edge as facing pairs, with
       the counter array below. The sizes are derived for 192, 384 and 512
       registers.
     - floorplan check in CI, floorplan runs at 192 and 512
   * - R6
     - A bundle offered around the reset edges is accepted while the logic is
       in reset, because the pin is registered and ``ren_stall`` comes from a
       flop. The promised transfer in the first cycle after reset cannot
       happen.
     - high
     - A transfer needs ``core_rst_n`` high at the pins. The internal reset
       lasts from R+1 through E, ``ren_stall`` samples the pin, and the first
       bundle transfers in E+1.
     - ``+test=reset``, with transfers offered in R, R+1, E and E+1
   * - R7
     - The single-port vector store cannot serve a checkpoint in every bundle,
       because each needs a close write and a commit read. With the close
       write first, commits and the walk starve while the ring fills.
     - medium
     - At most one open per bundle and none in the cycle after an open. A weak
       branch blocked by this rule is unprotected.
     - ``+test=weak``, ``+test=workload``
   * - R8
     - The throttle acts only after the decision stage, so bundles past the
       pins still add unprotected branches after the limit is reached, and the
       plan gave no bound.
     - medium
     - The stall rule and its bound are stated (the bound was corrected by
       S1).
     - ``+test=throttle``, and the bound checked in every run
   * - R9
     - A forced or reset checkpoint opens at slot 0 when slot 0 is a CSR
       write, so its restart PC is the CSR value.
     - medium
     - A checkpoint never opens at a CSR slot. The open moves to the first
       instruction slot after it, or to the next bundle.
     - ``+test=reset``
   * - R10
     - During a flush, a lookup of a row not yet cleared carries its old value
       (or an unknown) in the token, and its resolve writes it back after the
       flush.
     - medium
     - A lookup during a flush is weak and carries 0 as its counter value.
     - ``+test=estimator``, four-state reset simulation
   * - R11
     - The lookup path as staged put the verdict on the pins in cycle 5, not
       4.
     - medium
     - The bank read, the counter select and the compare share cycle 2, and
       the decision loads ``vd_*`` in cycle 3.
     - ``+test=workload`` (lookup latency), routed timing of the read path, run 03
   * - R12
     - Macro columns faced the backs of other macros, so the inner columns'
       pins had no room for logic, and the 50 ps hold on every macro input
       needed thousands of buffers 12 um from the pins.
     - medium
     - Each group is built as columns facing a shared channel. The macros are
       clocked about 40 ps early on their own branches, and the kit's hold
       buffers cover the rest.
     - routed hold at FF and the hold-buffer count, run 03

Later findings
--------------

S1 was found while the interface was written. S2 to S6 came from a second
review of the plan, done the same way. Each held for the plan, and the fix is
the rule that *Buncrana-CRU interface* now states.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Stall limit 4, no ID free and two weak branches in every bundle. The
       bundle that crosses the limit takes the total from 4 to 6, and the three
       bundles past the pins add six more. The total reaches 12, beyond the
       bound of 6 that the plan gave, because it left out the crossing
       bundle's own two branches.
     - medium
     - The total never exceeds the stall limit by more than 8.
     - ``+test=throttle`` (the total reaches exactly 12 at limit 4), and the bound checked in every run
   * - S2
     - The throttle holds a wrong-path bundle on the pins when a mispredict
       arrives in cycle m. The recovery clears the counts, the stall falls and
       the bundle transfers in the ``rc_valid`` cycle. It was not defined as
       squashed, so it was decided into the restored checkpoint, whose pending
       count then waited for completions that never came. No checkpoint could
       commit again.
     - high
     - Every bundle transferred up to the ``rc_valid`` cycle is squashed. The
       unit drops the bundles on the pins in m-2 to m+3 without a verdict and
       frees their allocations.
     - ``+test=throttle``
   * - S3
     - 384 registers with all 32 IDs live. Forced opens find no free ID and
       move on, so the open checkpoint grows past the forced interval and
       reaches the cap of 320 allocations. Sealing it then left the three
       bundles already past the pins with no checkpoint.
     - high
     - At the cap with no free ID, rename stalls and the checkpoint stays open.
       The bundles past the pins join it, and the next bundle opens a new
       checkpoint.
     - ``+test=capacity`` at 328 and 384 registers
   * - S4
     - Closed checkpoint K is restored and stays open, and its row in half 0
       waits for the walk behind younger rows. K closes and writes half 1, is
       restored again and closes again, which writes half 0 before the walk
       has read it. The allocations of the first pass are never freed.
     - high
     - The restored checkpoint's rows are walked first, and it cannot close
       before they are read. No checkpoint opens while a row that it or the
       closing checkpoint would write still waits for the walk.
     - ``+test=recovery``
   * - S5
     - After reset the plan called registers 32 and up free, but not who holds
       them. If the core's allocator starts full and the unit also returns
       them, each is handed out twice. If neither side hands them out, the
       pool is empty.
     - high
     - The core's allocator starts empty. The unit returns registers 32 to P-1
       on ``fr_*``, each once, from E+2.
     - ``+test=reset``
   * - S6
     - A squashed instruction in the bundle on the pins in m-1 allocates P200,
       and a wrong-path bundle on the pins in m+2 reads it. The recovery frees
       P200 when the m-1 bundle reaches the decision stage, while its count is
       still zero because the increment lands only at the end of m+5. The
       picker returns P200 before its reader is counted.
     - medium
     - Registers freed by a recovery are held until the counts include every
       source of the bundles up to m+3, so none is returned before m+8.
     - ``+test=recovery``

Weaknesses found by reasoning
-----------------------------

These were found by reasoning about the RTL, without a failing case. Each now
has a directed test. The checks inside the unit that W1 names (the vector
store queue and the reader counts against the model) run in the project's own
bench runs (``make bench``, with ``CRU_BENCH_PROBES`` defined). Sign-off's runs
of the same bench may not reach inside the unit and also run on netlists, so
there the test checks the ports alone: every register returned exactly once.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - id
     - case
     - severity
     - status
     - covered by
   * - W1
     - A commit frees its ID at once and queues the read of its overwrite row
       behind the close writes and the walk. If the ID closed into that row
       again, or committed again, before the read left the queue, its
       overwritten registers would never be freed. No turn of the ring is
       needed for this, because a restore of the reused ID closes it again.
     - low
     - Bounded, with no change to the design. Each closed checkpoint, queued
       walk row and queued commit read holds a row that is written and not
       yet read. After a cycle without a close write there are at most 31,
       because the cycle after a close cannot close and serves a read
       whenever one is queued, so the walk never holds more than 32 rows.
       The reads queued ahead of a commit read are therefore fewer than the
       opens that the ring needs before it reaches the ID again. Each open is followed by a cycle that serves one
       of them, and a recovery queues walk rows only for IDs that it frees
       and the ring must open again. The read leaves the queue at the latest
       in the cycle after the decision d that reopens the ID. The ID commits
       again in d+3 at the earliest (completions in the verdict cycle), a
       margin of 2 cycles, and closes into the same row in d+9 at the
       earliest (mispredict in d+2, then the squash window), a margin of 8.
       The longest wait seen is 62 cycles.
     - ``+test=reclaim``, which reaches both margins exactly, and a check of
       the queue at every close and commit in every run of ``make bench``
   * - W2
     - The reader-count region filter for tags at or above PHYS_REGS had a
       surviving mutant, because no test drove such a tag.
     - low
     - The unit ignores a source or read tag of P or above, and no count
       moves (*Buncrana-CRU interface*, section Reclamation). The model does
       the same, and the project's bench runs compare every count with the
       model in every cycle. The filter's upper bound only gates the regional tag
       copies. Each counter compares the whole tag, so a tag of P or above
       matches no counter with or without the bound, and the mutant that
       loosens it is equivalent.
     - ``+test=reclaim`` (tags P, P+1 and 511 on valid source, read and
       drain lanes)

Clock gating review of release 1.1
----------------------------------

Release 1.1 moves 4,824 registers of the reader counters, the checkpoint
ring and the shadow map onto 304 new clock gates. The change was reviewed
with only the specification and the RTL change at hand. The cases below were
worked through it cycle by cycle, the ungated and gated modules were run side
by side in simulation from random inputs (2.7 million cycles over 10 seeds,
with resets and scan shifts), and each gated module was proven equal to its
ungated form with each gated clock rewritten as an enable. No failing case
was found. Each enable term was removed once, and each removal failed in
simulation.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - case
     - why it holds
     - covered by
   * - a missed enable term
     - Every way in which a gated register's next value can differ from its
       present one raises its enable, the synchronous reset included.
     - ``make equiv-release`` (run 17)
   * - gating while scan shifts, and the capture after it
     - The gate's test enable keeps every gated clock running while
       ``scan_en`` is high. Since an enable is low only where the next value
       equals the present one for any state, the capture after a shift is
       the same as without gates.
     - ``make scan-shift`` on the routed netlist
   * - the first cycle after reset
     - Every enable includes the registered reset, so each gated register is
       clocked through reset. The deltas then hold zero and keep the count
       gates off until a tag arrives.
     - ``make reset-xcheck``, which also resets a second time with counts held
   * - a recovery in the same cycle as an update
     - A recovery opens every pending-count gate and a restore opens every
       map entry gate. The register logic keeps its priorities (a clear wins
       over a completion, a restore over an update).
     - ``+test=recovery``, ``+test=stress``
   * - an open and a completion to the same ID, ID wrap-around
     - The new ID's gate is open whenever a bundle is in the decision stage.
       The enable and the register logic use the same 5-bit next ID.
     - ``+test=stress``
   * - a reader-count row shared by two regions
     - Each region gates its own part of the row from its own tag copies.
     - ``+test=reclaim``

The review's remarks, and what was done with them:

* The pending-count and map enables took the recovery through the
  decision's kill. The map enable now leaves out the bundle's valid. The
  pending-count enable keeps the recovery, which is a short path from the
  resolve pins.
* The reset and the scan enable now reach about 470 more gate enables, and
  both are timed to the gate's earlier clock. Sign-off times both.
* The gates' latches have no reset, so every enable must keep the registered
  reset. A mutant that inverts it survived the testbench, which resets only
  from power-up; the reset check now resets a second time with counts held,
  which kills it.
* The regional tag copies are not reset and reach the row gates' enables
  through the predecoded rows. The valid bits mask them in the RTL, and
  sign-off's gate-level simulation of the final netlist checks the outputs
  for unknown values (record 18).
* The gated registers were array elements written from 32 clocked blocks,
  which lint reports as multiple drivers. Each block now holds its own
  register.

Release 1.2 review
------------------

The stall release and the throttle's stall state were reviewed before the RTL
patch, from the specification and the interface alone. The review worked
through release below, equal to and above the limit, release 0 and
255, limit 0 and 255, a write to register 1 or 4 while a stall is held, a
recovery during a held stall, the allocation cap in the same cycles, a reset
in mid-stall with the first bundle after it, and the bound of limit + 8. All
of these gave one outcome that a testbench can check, and the bound holds.
The faults below are in the wording, in the scan chains and in the targets.
After the patch, a hand-made mutant in which the allocation cap's stall also
sets the stall state survived the release test, because each of its cap
cases held a throttle stall as well; the test now has a case with the cap
alone and the total between the release and the limit, which catches it
(record 22).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 34 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The claim that release 1.2 behaves exactly as release 1.1 while the
       release is at or above the limit fails in two ways. A run that held a
       stall with a low release and then raised it differs from a release 1.1
       run with the same stimulus from then on. In scan shift, 9 new
       inverting flops change the chains' lengths and inversions.
     - medium
     - The claim is limited to functional operation and to runs in which the
       release has been at or above the limit since reset. The chain lengths
       of the release 1.2 layout are stated in the integration notes.
     - patched ``+test=release``; release 1.1 testbench on the patched RTL;
       scan shift of ``make eco-checks`` (record 22)
   * - E2
     - "``ren_stall`` is high in the next cycle whenever H is 1" can be read
       as the flop's output, one cycle later than the limit compare.
     - low
     - The interface names the cycle: H after the updates of cycle c drives
       ``ren_stall`` in c+1.
     - patched ``+test=release``
   * - E3
     - "Lasts until T has fallen to S or below" is wrong for S above L: at
       the reset values a stall would end at once.
     - low
     - Both documents say the lower of S and L. The contention row names
       both conditions.
     - patched ``+test=release``
   * - E4
     - The Throttle section said that reset leaves H unchanged, and the Reset
       table kept "unless the throttle holds it" in E+1, where T is 0.
     - low
     - Reset clears H, and row E+1 says ``ren_stall`` is low.
     - patched ``+test=release`` (reset in mid-stall)
   * - E5
     - The end of an allocation-cap stall differs between the documents: the
       interface waits for a free ID and free rows, the specification's
       summary only for a free ID.
     - low
     - Release 1.3 words the specification's summary as the interface
       does: the stall ends once both an ID and the rows are free.
     - wording only, the RTL and model follow the interface unchanged
   * - E6
     - 300 added cells of the block's mean size take about 42 um2, more than
       the 40 um2 left under the cell area limit of 12,930 um2.
     - low
     - The specification says that the area limit binds first.
     - record 22 (128 cells, 9.2 um2)

Release 1.3
-----------

Release 1.3 closes release 1.2's function at 833 ps without a change to the
RTL: the setup margin that the placement and routed repairs now keep closed
every failing class (record 24). No stage boundary moved and no register was
added, so the change did not need the review of the cases that such a move
asks for (port cycle behaviour, bypasses and hazards of the moved stage, a
recovery, a CSR write and a reset in flight, and scan). The differential
simulation against release 1.2's RTL (``make diff-sim-long``) stands ready for
the next RTL change of that kind. Finding E5 of the release 1.2 review is
fixed in the specification's wording.
