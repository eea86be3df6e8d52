Buncrana-CRU interface
======================

This page describes what you see at the ports of ``cru`` and in its five
configuration registers. It is complete enough to build a testbench from. All
times are counted in cycles of ``core_clk``. Cycle 0 is the cycle in which a
transfer is on the pins, so its pin registers capture it at the end of cycle 0.
Every input is registered in the first flop after its pin, and every output
leaves from a flop.

PHYS_REGS is the number of physical registers tracked (328 in the delivered
build, 192 to 512 accepted). Tags are 9 bits wide at every size. P below stands
for PHYS_REGS.

Ports
-----

Multi-lane fields are flat vectors. Lane or slot ``i`` of a field that is ``w``
bits wide per lane occupies bits ``[w*i+w-1 : w*i]``. Source operands ``2s``
and ``2s+1`` belong to slot ``s``. Inputs are on the west edge, outputs on the
east edge, and the clock and scan ports on the south edge.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - width
     - meaning
   * - ``core_clk``
     - 1
     - the only clock
   * - ``core_rst_n``
     - 1
     - synchronous reset, active low
   * - ``ren_valid``
     - 1
     - a rename bundle is offered
   * - ``ren_slot_valid``
     - 6
     - slot ``s`` holds an instruction (bit 0 is ignored while ``ren_csr`` is high)
   * - ``ren_pc``
     - 6 x 48
     - PC of each slot; slot 0 carries the CSR value when ``ren_csr`` is high
   * - ``ren_branch``
     - 6
     - slot is a conditional branch (at most two a bundle)
   * - ``ren_hist``
     - 6 x 16
     - global history seen by the slot
   * - ``ren_dst_valid``
     - 6
     - slot writes a destination register
   * - ``ren_dst_arch``
     - 6 x 5
     - architectural destination; slot 0 carries the CSR number when ``ren_csr`` is high
   * - ``ren_dst_new``
     - 6 x 9
     - physical register newly allocated to the destination
   * - ``ren_dst_old``
     - 6 x 9
     - physical register that the destination mapped to before the slot
   * - ``ren_src_valid``
     - 12
     - source operand reads a physical register
   * - ``ren_src_tag``
     - 12 x 9
     - physical register read by each source operand
   * - ``ren_csr``
     - 1
     - slot 0 is a configuration write, not an instruction
   * - ``sch_read_valid``
     - 12
     - one reader of a register is gone (operand read or squash drain)
   * - ``sch_read_tag``
     - 12 x 9
     - the register whose reader count drops by one
   * - ``sch_done_valid``
     - 8
     - an instruction has completed
   * - ``sch_done_ckpt``
     - 8 x 5
     - checkpoint of each completed instruction, as ``vd_*`` gave it
   * - ``sch_br_valid``
     - 2
     - a branch has resolved
   * - ``sch_br_mispredict``
     - 2
     - the resolved branch was mispredicted
   * - ``sch_br_ckpt``
     - 2 x 5
     - the branch's checkpoint, as ``vd_br_ckpt`` gave it
   * - ``sch_br_token``
     - 2 x 18
     - the branch's token, as ``vd_br_token`` gave it
   * - ``scan_en``
     - 1
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - 12
     - scan chain inputs

.. list-table:: Outputs
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - width
     - meaning
   * - ``ren_stall``
     - 1
     - the bundle on the pins is not taken in this cycle
   * - ``vd_valid``
     - 1
     - a verdict for one transferred bundle
   * - ``vd_ckpt``
     - 5
     - checkpoint that holds the bundle's last instruction
   * - ``vd_open``
     - 1
     - checkpoint ``vd_ckpt`` opened in this bundle
   * - ``vd_open_slot``
     - 3
     - slot at which ``vd_ckpt`` opened
   * - ``vd_br_valid``
     - 2
     - lane ``j`` carries the verdict of the bundle's ``j``-th branch
   * - ``vd_br_slot``
     - 2 x 3
     - slot of that branch
   * - ``vd_br_weak``
     - 2
     - the branch is weak
   * - ``vd_br_own``
     - 2
     - the branch has its own checkpoint (it opened the checkpoint, or it is the first instruction decided into a
       restored checkpoint)
   * - ``vd_br_ckpt``
     - 2 x 5
     - checkpoint that a mispredict of this branch restores
   * - ``vd_br_token``
     - 2 x 18
     - token that the core returns with the resolve
   * - ``rc_valid``
     - 1
     - a restore is on ``rc_*``
   * - ``rc_ckpt``
     - 5
     - restored checkpoint
   * - ``rc_map``
     - 32 x 9
     - restored map, architectural register ``r`` in bits ``[9r+8:9r]``
   * - ``rc_pc``
     - 48
     - restart PC
   * - ``fr_valid``
     - 6
     - lane ``i`` returns a free register
   * - ``fr_tag``
     - 6 x 9
     - the returned register
   * - ``scan_out``
     - 12
     - scan chain outputs

Transfers
---------

A rename bundle transfers in a cycle in which ``ren_valid`` is high,
``ren_stall`` is low and ``core_rst_n`` is high at the pins. While
``ren_stall`` is high the core holds the bundle unchanged, except that it
withdraws a bundle that is still stalled in a cycle in which ``rc_valid`` is
high (rule 6 below). Each valid-only pipe
(``sch_read``, ``sch_done``, ``sch_br``) transfers a lane in every cycle in which
that lane's valid bit and ``core_rst_n`` are high. A lane's other fields are
ignored while its valid bit is low, and so are ``ren_src_valid`` and
``ren_dst_valid`` of a slot whose ``ren_slot_valid`` is low.

An instruction slot is a slot with ``ren_slot_valid`` high that is not a CSR
write. Slots may be valid in any pattern, and a bundle may hold no instruction
slot at all (only a CSR write).

Every transferred bundle that is not squashed inside the unit gets exactly one
verdict (``vd_valid``), also a bundle that holds only a CSR write. A bundle
without an instruction slot never opens a checkpoint, and its ``vd_ckpt`` is the
open checkpoint, or 31 while no checkpoint is live.

Every output other than ``ren_stall`` is a one-cycle event qualified by its own
valid bit. Fields of an output whose valid bit is low are don't-care.

Rules the core keeps
~~~~~~~~~~~~~~~~~~~~

The unit relies on these rules. The testbench treats a break of any of them as a
testbench error.

#. At most two slots of a bundle have ``ren_branch`` high, and only instruction
   slots.
#. A branch never completes before it resolves. Its completion comes in the
   same cycle as its resolve or later.
#. Every instruction completes exactly once unless it is squashed. After the
   cycle in which it sends a mispredict, the scheduler sends nothing for a
   squashed instruction except squash-drain decrements on ``sch_read``.
#. Every source operand counted at rename (``ren_src_valid`` high in a
   transferred bundle, slot 0 of a CSR bundle excepted) gets exactly one
   decrement on ``sch_read``, by an operand read or by squash drain. A reader
   count never goes below zero and never above 63.
#. A CSR write is sent only when no older instruction is in flight.
#. Every bundle transferred up to and including a cycle in which ``rc_valid`` is
   high is squashed. The core renames the re-executed path with the map from
   ``rc_map``, and withdraws a bundle that is still stalled in the ``rc_valid``
   cycle, keeping its new registers in its free list.
#. The core's register allocator starts empty after reset. Every physical
   register that it ever holds came from ``fr_*``.
#. A checkpoint holds at most 511 instructions in flight.
#. From cycle E on, the scheduler sends nothing on ``sch_*`` for an instruction
   renamed before R (section Reset).

Configuration registers
-----------------------

A CSR write is a bundle with ``ren_csr`` high, whatever ``ren_slot_valid[0]`` is. Slot 0 then carries the register
number in the low bits of ``ren_dst_arch`` and the value in the low bits of
``ren_pc``. Its slot-0 source and destination fields are ignored, it takes no
checkpoint count and it never completes. Slots 1 to 5 of the same bundle may
hold instructions.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 12 46

   * - number
     - register
     - value bits
     - reset
     - effect
   * - 0
     - weak threshold
     - 4:0
     - 8
     - a counter value below it is weak; 16 and above make every branch weak
   * - 1
     - stall limit
     - 7:0
     - 16
     - ``ren_stall`` rises when the unprotected weak branches exceed it
   * - 2
     - forced interval
     - 8:0
     - 256
     - instructions after which a checkpoint is forced; 0 and values above 256 mean 256
   * - 3
     - estimator flush
     - none
     - none
     - any write starts a flush of all 8,192 counters
   * - 4
     - stall release (from release 1.2)
     - 7:0
     - 255
     - a throttle stall, once raised, holds while the unprotected weak branches exceed it
   * - 5 to 31
     - none
     - none
     - none
     - ignored

The new value applies to the CSR bundle's own slots and to every later bundle.
A CSR write in a bundle that a recovery squashes has no effect.
Because the core sends a CSR write only with no older instruction in flight,
no older bundle ever sees it. For a CSR bundle on the pins in cycle u, the
throttle uses the new stall limit or stall release from the updates of cycle
u+2 on, one cycle before the bundle's own decision in u+3.

Release 1.1 has no register 4 and ignores a write to it. Release 1.2 behaves as
release 1.1 while the stall release stays at or above the stall limit (section
Throttle).

Reset
-----

Let R be the first cycle with ``core_rst_n`` low at the pin and E the first
cycle with it high again.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - what you see
   * - R
     - Nothing transfers on any port. ``ren_stall`` still shows its value from before.
   * - R+1 to E
     - ``ren_stall`` is high. The internal registers are in reset. Every other
       output is low from R+2 on (a verdict, restore or free register already in
       the output flops in R+1 is still shown in R+1).
   * - E
     - The valid-only pipes transfer again. A bundle does not transfer, because
       ``ren_stall`` is still high.
   * - E+1
     - ``ren_stall`` is low, and the first bundle can transfer.

A reset drops every instruction renamed before it. After reset every
configuration register holds its reset value, architectural
register ``r`` maps to physical register ``r``, no checkpoint is live, every
reader count is zero, and registers 32 to P-1 are pending free. The unit
returns each of them exactly once on ``fr_*``, up to six a cycle, from E+2 on.
An estimator flush starts as if a flush write had been on the pins in cycle E-1.
The macro contents are not reset. The flush clears the estimator, and no
snapshot or vector row is read before it is written.

Estimator and verdicts
----------------------

The estimator holds 8,192 four-bit resetting counters. A branch's index is

``idx[12:0] = pc[14:2] ^ pc[27:15] ^ hist[12:0] ^ {hist[15:13], 10'b0}``

using its slot's PC and history. ``idx[12:11]`` selects the bank, ``idx[10:4]``
the row and ``idx[3:0]`` the counter, which occupies bits ``[4c+3:4c]`` of the
64-bit row.

The first two branch slots of a bundle, in slot order, are looked up as lane 0
and lane 1. A branch is weak when its counter value is below the weak threshold.
It is also weak, with a counter value of 0 in its token, in two cases: lane 1
when both lanes address the same bank, and any lane during a flush (below).

The token is ``{idx[12:0], value[3:0], unprotected}``, so the index is in bits
17:5, the counter value read in bits 4:1 and the unprotected flag in bit 0. The
core returns it unchanged on ``sch_br_token``. The update of a resolved branch
uses only the token, and needs no read.

A resolve writes the counter at the token's index: zero on a mispredict, and
the saturating increment of the token's value otherwise. The write happens two
cycles after the resolve is on the pins. When both resolve lanes of one cycle
address the same bank, lane 1's update is dropped.

A lookup from a bundle on the pins in cycle u reads its bank at the end of
cycle u+1. It sees every update from a resolve on the pins in cycle u-2 or
earlier, and none later. An update and a lookup of the same row in one cycle
therefore give the lookup the old value.

A flush write on the pins in cycle t clears row ``i`` of all four banks in cycle
t+2+i, for ``i`` from 0 to 127. Lookups from bundles on the pins in cycles t to
t+128 are weak with value 0. Updates from resolves on the pins in cycles t to
t+127 are dropped. A flush write during a flush starts the walk again from row 0.

Checkpoints
-----------

The 32 checkpoint IDs are used as a ring in order. The live IDs run from the
head (the oldest) to the open one (the youngest), and each new checkpoint takes
the ID after the open one (after reset the first is 0). The decision for a bundle on the pins in cycle u is
made in cycle u+3, and its verdict is on the pins in cycle u+4.

A bundle opens at most one checkpoint, as follows.

#. With no live checkpoint (only after reset), a checkpoint opens at the first
   instruction slot.
#. Otherwise, if an open is allowed and the bundle holds a weak branch, a
   checkpoint opens at the first weak branch.
#. Otherwise, if an open is allowed and one is forced, a checkpoint opens at the
   first instruction slot. An open is forced when the open checkpoint already
   holds at least the forced interval of instructions, or at least P-64
   allocations.

An open is allowed when an ID is free, no checkpoint opened in the previous
cycle's decision, and the vector rows that the closing and the new checkpoint
will next write are not waiting for the squash walk. A forced open that is not
allowed moves to a later bundle. A checkpoint never opens at a CSR slot, and a
bundle with no instruction slot opens none.

Slots from the opening slot on belong to the new checkpoint, earlier slots to
the checkpoint that was open before. ``vd_ckpt`` names the checkpoint of the
bundle's last instruction, so with ``vd_open`` high the earlier slots belong to
``vd_ckpt - 1`` (mod 32). A new checkpoint's snapshot is the map just before its
opening slot, and its restart PC is that slot's PC.

A branch is its own checkpoint's (``vd_br_own`` high) when the checkpoint opened
at its slot, or when it is the first instruction decided into a restored
checkpoint. A weak branch that is not its own checkpoint's is unprotected.
After a restore, the re-executed branch that opened the restored checkpoint is
looked up again like any other. If it is weak it opens a new checkpoint at its
slot, and the restored checkpoint closes empty and commits. ``vd_br_ckpt`` is the checkpoint that holds the branch in every case.

Throttle
~~~~~~~~

Each live checkpoint counts its unprotected weak branches, from zero at its open.
A resolve with the unprotected flag decrements the count of its ``sch_br_ckpt``
at the end of the cycle after it is on the pins, and a recovery clears the counts
of the restored and younger checkpoints at the same point. Let T be the total of
the counts after the updates of a cycle, L the stall limit and S the stall
release in that cycle.

From release 1.2 the throttle keeps one state bit, H. After the updates of each cycle, H becomes
1 when T > L, stays 1 when it was 1 and T > S, and becomes 0 otherwise. If H
is 1 after the updates of cycle c, ``ren_stall`` is high in cycle c+1. The
allocation cap raises ``ren_stall`` independently of H and leaves H unchanged.
Reset clears H.

Once raised, a throttle stall therefore lasts until T has fallen to the lower
of S and L, by resolves of unprotected branches or by a recovery. With S at or above L the
second term never holds on its own, and ``ren_stall`` follows T > L alone, as in
release 1.1. S = 255, the reset value, is such a setting for every L. In
functional operation, a unit whose stall release has been at or above the
stall limit in every cycle since reset behaves exactly as release 1.1, cycle
for cycle. With
S = 0 a stall lasts until every unprotected weak branch has resolved or been
cleared by a recovery.

The bundles already past the pins can add two each, and the bundle that crossed
the limit added up to two, so T never exceeds the stall limit by more than 8.
The stall release does not change this bound, because H is 1 whenever T > L.

The following cases follow from the rule and are stated for completeness.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - recovery while H is 1
     - H is formed from T after the recovery's clear: it stays 1 while that T
       exceeds S (or L), and drops to 0 otherwise
   * - allocation cap stall while H is 1, or starting as H drops
     - ``ren_stall`` is high while either holds; the cap neither sets nor
       clears H
   * - reset
     - H is 0 from the end of cycle R+1 while the unit is in reset, and T is 0
       after it, so ``ren_stall`` is low in E+1 and the first bundle can
       transfer
   * - write to register 1 or 4 with H at 1, from a bundle already past the pins
     - cannot occur under rule 5. A CSR bundle on the pins in u transfers only
       with H at 0 after u-1, the bundles on the pins in u-4 to u-1 then hold no
       instruction, so no decision adds to T in u to u+2, and H stays 0 up to
       u+2, the first cycle that uses the new value. Were one sent, H would be formed
       with the new L and S from the updates of cycle u+2 on: raising L does not
       drop H while T > S, and raising S to T or above drops H unless T > L

Allocation cap
~~~~~~~~~~~~~~

When the open checkpoint holds at least P-64 allocations and an open is not
possible because no ID is free or a vector row that the open needs is still
waiting for the squash walk, ``ren_stall`` is high in the next cycle. It stays
high until both an ID and the rows are free. The open checkpoint stays open and
keeps accumulating the bundles already past the pins (at most 18 more
allocations). The next bundle after the stall then opens a checkpoint by rules 2
and 3, unless the rule against opens in consecutive cycles
moves the open to the bundle after it.

Recovery
--------

A mispredict is a resolve lane with ``sch_br_mispredict`` high. With two in one
cycle, the one whose checkpoint is older (nearer the head) is taken. A mispredict
whose checkpoint is not live when it is registered is ignored. A mispredict on
the pins in cycle m restores its checkpoint K:

* ``rc_valid``, ``rc_ckpt`` = K, ``rc_map`` and ``rc_pc`` from K's snapshot are on
  the pins in cycle m+3.
* K and every younger checkpoint lose their instructions. Bundles on the pins in
  cycles m-2 to m+3 are squashed inside the unit and get no verdict. Bundles
  decided earlier are squashed through their checkpoints.
* K stays live as the open checkpoint, empty, with its snapshot unchanged. Every
  younger ID is free again. K's pending, unprotected, instruction and allocation
  counts restart from zero. The clear takes precedence over a completion or an
  unprotected resolve of the same cycle that names K or a younger checkpoint.
* Every register allocated by a squashed instruction (``ren_dst_new``) is freed.
  No register that a squashed instruction overwrote is freed by it.
* No checkpoint commits in cycles m+1 and m+2.

A mispredict accepted while an earlier restore is under way starts its own
restore, which is necessarily to an older checkpoint, and puts its
own ``rc_valid`` three cycles after its cycle on the pins. The core applies the
restores in order, so the last one stands.

Registers freed by a recovery are held back from the picker until the reader
counts include every source operand of the bundles on the pins up to cycle m+3,
so none of them is returned on ``fr_*`` before cycle m+8.

Reclamation
-----------

Each live checkpoint keeps a count of its instructions in flight. A decided
instruction slot adds one, and a completion on ``sch_done`` subtracts one at the
end of the cycle after it is on the pins. A checkpoint commits when it is the
head, a younger checkpoint has opened, its count is zero and no recovery blocks
commits. It commits in the first cycle that starts with these conditions met, so
two cycles after the completion that empties it is on the pins at the earliest,
and the decision of the next cycle can take its ID. A commit frees every register that the checkpoint's instructions
overwrote (their ``ren_dst_old``). The freed ID can be reused.

Each physical register has a reader count. A transferred bundle's source
operands add one each, and ``sch_read`` lanes subtract one each. A source on the
pins in cycle u is counted at the end of cycle u+3, and a read on the pins in
cycle u is taken off at the same point.

A tag of P or above names no register. The unit ignores a source operand or an
``sch_read`` lane (operand read or squash drain) that carries one, and no count
moves. Such a source therefore needs no decrement, and such a lane needs no
source.

A register is returned on ``fr_*`` once it is pending free and its reader count
is zero, at most six a cycle. Each freed register is returned exactly once. The
order in which pending registers are returned, and which lanes they use, is
free, but a register is on ``fr_*`` no later than cycle c + ceil(P/6), where c is
the first cycle in which it is pending free and its count is zero (55 cycles at
328 registers, 86 at 512). For the registers pending free after reset, c is E+1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two lookups on one bank
     - lane 1 (the younger branch) is weak with value 0 in its token
   * - two updates on one bank
     - lane 1's update is dropped
   * - update and lookup of one row in one cycle
     - the lookup reads the value before the update
   * - flush against lookups and updates
     - lookups from bundles in cycles t to t+128 are weak with value 0;
       updates from resolves in t to t+127 are dropped
   * - capture and restore on one snapshot row
     - a restore always reads a completed capture, because a branch resolves no
       earlier than the cycle after its verdict and the capture is written the
       cycle after the decision
   * - close write, squash walk and commit read on the vector store
     - one access a cycle, in that priority; opens are at least two cycles apart,
       so the walk and commits always get every other cycle
   * - increment and decrement of one reader count in one cycle
     - both count; the count changes by their difference
   * - two mispredicts in one cycle
     - the older checkpoint is restored; the other mispredict is ignored
   * - mispredict during a restore
     - it starts a restore of its own if its checkpoint is still live, else it
       is ignored
   * - mispredict during the squash walk
     - the rows still to be walked are walked once; the restored checkpoint's
       own rows go first, and it cannot close before they are read
   * - completion and resolve of one branch in one cycle
     - the completion counts; if the resolve is a mispredict the recovery clears
       the count anyway and blocks commits
   * - CSR write against bundles in flight
     - the CSR bundle and later bundles see the new value; no older bundle is in
       flight
   * - throttle reaction
     - ``ren_stall`` is high in the cycle after the total exceeds the limit, or
       after it exceeds the stall release while the stall is held; the total
       never exceeds the limit by more than 8
   * - bundle in flight when a mispredict arrives
     - squashed without a verdict if on the pins in cycles m-2 to m+3; its
       allocations are freed
