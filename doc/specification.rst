Buncrana-CRU specification
==========================

Buncrana-CRU decides at rename which branches of the application core get a
checkpoint, keeps a snapshot of the rename map for each checkpoint, restores a
snapshot when a branch mispredicts, counts the pending readers of each
physical register and hands registers back to the allocator once nothing can
use them again. It is one flat block, ``cru``, on ASAP7, clocked by
``core_clk`` at 833 ps (1.2 GHz) from release 1.3, and at 909 ps (1.1 GHz)
before it. At the planned size of 384 physical registers it holds
about 78,000 instances (an estimate until the first synthesis) and 15 SRAM
macros.

The confidence estimator uses 4-bit resetting counters, which count correct
predictions in a row and clear on a mispredict (*Avoiding Control Flow LOD*,
section 8.2). Rename is throttled while too many weak branches are in flight
without a checkpoint of their own. This is the non-adaptive form of BranchTap,
with the threshold set by configuration (*BranchTap: Reducing Branch
Misprediction Penalty through Speculation Control*, sections 3 and 5.5).

What you see at the ports and in the configuration registers is defined in
*Buncrana-CRU interface*. This document explains how the block produces it and
how the layout is planned. PHYS_REGS (P below) is the number of physical
registers tracked. It was planned at 384, and 192 to 512 are accepted. The
delivered build tracks 328, because the first synthesis counted about 162
cells a register (86,938 cells at 384), and 328 lands nearest the estimate of
about 78,000 instances. The outline was frozen at that size.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - unit
     - module
     - what it does
   * - estimator
     - ``cru_estimator``, 4 x ``cru_est_bank``
     - hashes PC and history into a counter index, steers up to two lookups
       and two masked updates a cycle to the banks, and runs the flush walker
   * - checkpoint ring
     - ``cru_ckpt_ring``
     - keeps the 32 IDs in order, decides the opens, holds the pending,
       unprotected, instruction and allocation counts, the throttle and the
       configuration registers
   * - shadow map
     - ``cru_shadow_map``
     - a 32 x 9 map that follows the decided rename stream and forms the map
       just before an opening slot for the capture
   * - snapshot store
     - ``cru_snapshot``, 8 x ``cru_snap_bank``
     - one row per checkpoint with its map and restart PC
   * - reader counters
     - ``cru_reader_count``
     - one 6-bit count per physical register, fed by 24 tag buses (12 rename
       sources and 12 operand reads)
   * - reclamation
     - ``cru_reclaim``, ceil(P/128) x ``cru_vec_bank``
     - the allocation and overwrite accumulators of the open checkpoint, the
       vector store, commits, the squash walk, the free-pending vector and the
       picker
   * - recovery
     - ``cru_recovery``
     - picks a mispredict, reads the snapshot, drives ``rc_*`` and squashes the
       state behind the restored checkpoint
   * - clock gate
     - ``cru_clock_gate``
     - wraps the kit's integrated clock gate, with its test enable on
       ``scan_en``

The bank modules wrap the macros. The kit's models for these macros do not
match their LEF pins, and the 64x256 macro has none. The wrappers therefore
carry behavioural models written for this project. A read and a write of one
row in one cycle return the old value.

The main registers and their values after reset are listed below. Counts that
belong to a checkpoint are kept for all 32 IDs.

.. list-table::
   :header-rows: 1
   :widths: 20 36 18 26

   * - unit
     - register
     - width
     - after reset
   * - checkpoint ring
     - pending instructions, per ID
     - 10
     - 0
   * - checkpoint ring
     - unprotected weak branches, per ID, and their total
     - 9
     - 0
   * - checkpoint ring
     - instructions and allocations of the open checkpoint
     - 9 each
     - 0
   * - checkpoint ring
     - throttle stall state H (from release 1.2)
     - 1
     - 0
   * - checkpoint ring
     - stall release (from release 1.2)
     - 8
     - 255
   * - checkpoint ring
     - head, open ID, live flag
     - 5, 5, 1
     - no checkpoint live
   * - checkpoint ring
     - last half written, per ID
     - 1
     - 0
   * - shadow map
     - map entry, per architectural register ``r``
     - 9
     - ``r``
   * - reader counters
     - count, per physical register
     - 6
     - 0
   * - reader counters
     - delta, per physical register
     - 5
     - 0
   * - reclamation
     - free-pending bit, per physical register
     - 1
     - 1 for registers 32 to P-1
   * - reclamation
     - held bit (recovery frees not yet released), per physical register
     - 1
     - 0
   * - reclamation
     - walk-pending bit, per vector row
     - 1
     - 0
   * - estimator
     - flush walker row
     - 8
     - starts at row 0 when reset ends

Pipeline
--------

Cycle 0 is the cycle in which a transfer is on the pins. Every input is
captured at the end of cycle 0, and the work on it starts in cycle 1.

Lookup and decision
~~~~~~~~~~~~~~~~~~~

The verdict is on the pins in cycle 4, one cycle inside the limit of five.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - cycle
     - estimator and ring
     - rename stream
   * - 1
     - The first two branch slots are selected and their 13-bit indexes are
       hashed. Each lane is steered to its bank, and the bank takes the read
       address at the end of the cycle. Lane 1 is marked weak with value 0
       when it meets lane 0's bank, and both lanes during a flush.
     - The bundle's fields pass through the first delay register.
   * - 2
     - The bank row is read, the counter is selected and compared with the
       weak threshold. The weak flag and the counter value are registered.
     - The fields pass through the second delay register.
   * - 3
     - The decision stage chooses the opening slot, if any, and loads the
       ``vd_*`` flops.
     - The shadow map, the accumulators, the pending counts, the unprotected
       counts and the allocation count take the bundle with its checkpoint
       known.
   * - 4
     - The verdict is on the pins.
     - The snapshot banks write the capture of a new checkpoint, and the
       vector store takes the close write of the one before.

The bundle's map changes, allocations and overwrites are delayed to the
decision stage so that the structures that use them see them with their
checkpoint already decided. Nothing upstream of the decision ever has to be
corrected. A configuration write loads its register at the end of cycle 1, so
the threshold compare of the same bundle in cycle 2 and the decision in cycle 3
already use the new value.

Reader counters
~~~~~~~~~~~~~~~

The 24 tag buses fan out across all P counters, and the count plus its delta
must close in one cycle under the aging derate. The accumulate is therefore
split into three stages.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - cycle
     - reader counters
   * - 1
     - The 24 tags are copied into four regional registers, each serving P/4
       counters (96 at 384).
   * - 2
     - Each counter matches the 24 tags, counts up to 12 increments and 12
       decrements, and registers their difference as a 5-bit signed delta.
   * - 3
     - The delta is added to the count.
   * - 4
     - The picker sees the zero flag, decoded from the count.

The loop that remains in cycle 3 is a 6-bit add. Up to release 1.0.1 the zero
flag was registered beside the count. It always equals a zero detect of the
count, so from release 1.1 it is decoded from the count in cycle 4, which
saves 328 registers on the free clock. Increments at rename are never undone
by a squash, because the scheduler drains the readers of each squashed
instruction on the read pipe. The core keeps each
count between 0 and 63, and the testbench treats an underflow as an error.

Most counters see no tag in a given cycle, so their clocks are gated. The
deltas of the counters in one row of eight share a gate, which is enabled
while one of the row's predecoded tags is valid or one of its deltas is not
zero. The counts of a pair of counters share a gate, which is enabled while
either delta is not zero. Each enable is low only where the register's next
value equals its present one.

Reclamation
~~~~~~~~~~~

Each checkpoint counts its instructions in flight. A decided instruction slot
adds one in cycle 3, and a completion subtracts one at the end of the cycle
after it is on the pins. A checkpoint commits when it is the head, a younger
checkpoint has opened, its count is zero and no recovery blocks commits. A
commit reads the checkpoint's vector row and sets the free-pending bits of
the registers that its instructions overwrote.

The vector store keeps, for each closed checkpoint, the allocation and
overwrite vectors that its accumulators gathered. It has a single port, which
serves one access a cycle in the order below.

.. list-table::
   :header-rows: 1
   :widths: 8 18 34 40

   * - order
     - access
     - row
     - when
   * - 1
     - close write
     - the closing checkpoint's other half
     - the cycle after an open is decided
   * - 2
     - squash walk read
     - each row that a recovery left to free
     - any cycle without a close write
   * - 3
     - commit read
     - the head checkpoint's last written half
     - any cycle without either of the above

Two opens are always at least two decisions apart, so close writes take at most
every other cycle and the walk and commits get the rest. Each ID owns two rows,
and each close writes the half that the ID did not write last. A reused ID can
then close while the walk still needs its previous row.

A register leaves through the picker when its free-pending bit is set and its
zero flag is high. The picker has six lanes. Lane ``i``
serves the registers whose tag modulo 6 is ``i``, so a run of neighbouring
registers spreads over all lanes. Each lane takes the lowest ready tag of its
class above the tag it picked last, or the lowest ready tag when none is above,
so a ready register is picked within ``ceil(P/6)`` cycles however often lower
tags of its class come back. A lane loads ``fr_*`` at the end of the cycle in
which it picks, and clears the free-pending bit it returned.

Estimator updates
~~~~~~~~~~~~~~~~~

A resolve on the pins in cycle 0 forms its update from the token alone in cycle
1 (zero on a mispredict, the saturating increment of the carried value
otherwise), and the bank writes it in cycle 2 through its write mask. A lookup
in the same cycle reads the old value. When two updates meet on one bank,
lane 1 is dropped. The flush walker uses the same write ports, clears one row
of all four banks a cycle and drops all updates while it runs. A lookup during
a flush carries a value of 0 in its token, because the row it would read may
still hold its old value. The timing that the testbench checks is given in
*Buncrana-CRU interface*, section Estimator and verdicts.

Recovery
--------

A mispredict on the pins in cycle m restores the checkpoint K that holds the
branch, as ``vd_br_ckpt`` named it. K is either the branch's own checkpoint or
the nearest older one. The restore is on the pins in cycle m+3, one cycle
inside the limit of four.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - recovery
   * - m+1
     - The older of the registered mispredicts is picked by its age from the
       ring head and ignored if its checkpoint is not live. The decision stage
       drops its bundle in the same cycle, which is why the pick logic sits
       beside the ring. The snapshot read address is registered into the
       banks. At the end of the cycle, K's pending, unprotected, instruction
       and allocation counts restart from zero, the younger IDs are freed and
       K becomes the open checkpoint.
   * - m+2
     - The eight snapshot banks are read, and the ``rc_*`` flops beside the
       east edge and the shadow map are loaded with K's map and restart PC. The
       squash walk starts.
   * - m+3
     - ``rc_*`` is on the pins.
   * - m+1 to m+6
     - The decision stage drops the bundles that were on the pins in cycles m-2
       to m+3 and sets the held bits of their allocations.
   * - m+6
     - At the end of the cycle the held bits move into the free-pending vector.
   * - m+7
     - The picker may return those registers.
   * - m+8
     - The first of them can be on ``fr_*``.

No checkpoint commits in m+1 and m+2, to avoid a commit that races the ring's
update. A branch never completes before it resolves (*Buncrana-CRU interface*,
section Rules the core keeps). Without that rule, a commit of K in the same
cycle as its mispredict would free registers that the restored map still holds.

The following decisions are fixed by the interface. The reasons are given here.

Squash window
   The decision stage is three cycles behind the pins, and the first decision
   that knows of the recovery, in m+1, holds the bundle from m-2. The core
   squashes each bundle transferred up to the ``rc_valid`` cycle. The unit
   therefore drops the bundles from m-2 to m+3 at the decision stage. They get
   no verdict, add no pending count and no unprotected count, and their
   allocations are freed directly. Bundles decided before m+1 are squashed
   through their checkpoints. This covers a wrong-path bundle that the throttle
   held on the pins and that transferred after the recovery cleared the counts.
   Its pending count would otherwise never reach zero, and no checkpoint could
   commit again.

Restored checkpoint stays open
   The core re-executes from K's restart PC with K's map, which is exactly
   what K's snapshot holds. K therefore stays live as the open checkpoint,
   empty, with its snapshot unchanged, and no ID or capture is spent. K's
   instructions are squashed like the younger ones. Its open accumulator is
   freed directly, and if K was closed its row is walked. K's rows are walked
   before those of the younger checkpoints, and K cannot close before they are
   read. Otherwise a second restore of K would let K close twice and overwrite
   the row that the first walk had still to read. For the same reason, no
   checkpoint opens while the row that the closing checkpoint would write, or
   the row that the new one would write at its own close, still waits for the
   walk.

Recovery frees are held
   A wrong-path bundle still in the count pipeline can read a register that a
   squashed instruction allocated. Its increment is counted three cycles after
   the bundle is on the pins, and until then the register's count can read
   zero although the recovery has marked it free. The registers freed by a
   recovery are therefore held until the counts include all sources of the
   bundles up to m+3, which happens at the end of m+6. A later accepted
   mispredict at m' extends the hold to the end of m'+6. Rows that the walk
   reads after the release go straight to the free-pending vector.

A mispredict that is accepted while an earlier restore is under way starts its
own restore, with an ``rc_valid`` three cycles after it is on the pins. It
is to the same or an older checkpoint, because the younger ones are no longer
live. The walk reads each waiting row once, in the order given above.

Stalls
------

The unit stalls rename for reset, for the throttle and for the allocation cap,
and for nothing else.

Throttle
   Each checkpoint counts its weak branches without a checkpoint of their own.
   ``ren_stall`` is high in the cycle after the decided total exceeds the stall
   limit. Three bundles are past the pins when the stall rises, and each can
   add two unprotected branches. The bundle that crossed the limit added up to
   two as well, so the total can pass the limit by at most 8.

   From release 1.2 a raised throttle stall holds until the total falls to
   the stall release (configuration register 4), or to the limit if that is
   lower, so that ``ren_stall`` does not
   toggle every few cycles while the total hovers at the limit. The ring keeps
   the stall state H in one flop and compares the totals against one level:
   the limit, or, while H is set and the release is below the limit, the
   release. The level comes from registers alone and is ready early in the
   cycle, so the late totals still meet a single compare, and the stall still
   rises in the cycle after the total crosses the limit. At its reset value of 255 the release never holds a stall on its
   own, and in functional operation the unit behaves as release 1.1.

Allocation cap
   A forced open also happens when the open checkpoint holds P-64 allocations,
   so that one checkpoint cannot take all free registers. When no ID is
   free at that point, or a vector row that the open needs is still waiting
   for the squash walk, ``ren_stall`` rises and stays high until both an ID
   and the rows are free.
   The checkpoint stays open, and the three bundles already past the pins join
   it with up to 18 more allocations. The next bundle after the stall opens a
   new checkpoint. Sealing the checkpoint instead would leave those three
   bundles with no checkpoint. The cap can be reached at 384 registers too,
   because a forced open that finds no free ID moves on, and the open
   checkpoint keeps growing past the forced interval.

The exact rules for both stalls are in *Buncrana-CRU interface*, sections
Throttle and Allocation cap.

Reset
-----

Reset is synchronous and the only one, because the block has one clock. The
pin register of ``core_rst_n`` puts the internal registers in reset from R+1
through E, as defined in *Buncrana-CRU interface*, section Reset. It may be
duplicated beside the west edge, one copy for each part of the block, to keep
each reset net a buffered tree that is timed in one cycle. ``ren_stall`` comes
from a flop of its own, which samples the pin directly.

After reset the unit owns the registers that the map does not hold. The
free-pending bits of registers 32 to P-1 come out of reset set and the zero
flags high. The picker starts returning them in E+1, and they appear on
``fr_*`` from E+2. At six a cycle, 352 registers take 59 cycles at 384. The
core's allocator starts empty, and no register is held by both sides. The
flush walker starts with reset, as if a flush write had been on the pins in
E-1. The macro contents are not reset, and no snapshot or vector row is read
before it is written. The ``rc_*`` data flops load only on a restore, and a
lookup during the flush carries value 0. No output is therefore unknown after
reset in a four-state simulation.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 18 30

   * - use
     - macro
     - count
     - row address
     - row contents
   * - estimator
     - ``fakeregfile_128x64``
     - 4
     - ``idx[10:4]``, bank ``idx[12:11]``
     - counters 0 to 15, counter ``c`` in bits ``[4c+3:4c]``, written through
       the mask
   * - snapshot store
     - ``fakeregfile_32x46``
     - 8
     - checkpoint ID
     - bank ``b`` holds map entries ``4b`` to ``4b+3`` (entry ``4b+j`` in
       bits ``[9j+8:9j]``) and PC bits ``[6b+5:6b]`` in bits ``[41:36]``.
       Bits 45 to 42 are unused.
   * - vector store
     - ``fakeram7_64x256``
     - ceil(2P/256), 3 at 384
     - ``{half, ID}``
     - bits ``[P-1:0]`` hold the allocation vector and bits ``[2P-1:P]``
       the overwrite vector. Bank ``k`` stores row bits
       ``[256k+255:256k]``, and bits from 2P up are unused.

Each bank's share of the open checkpoint's accumulators sits in that bank's
channel. A snapshot row holds 42 used bits in each bank, 336 in all, which is
the 288-bit map and the 48-bit PC. The macros have typical timing views only,
and the timing figures below that rest on them are estimates. Their views give
218 ps from clock to output and 50 ps of setup and hold on each input.

Floorplan
---------

Data flows from west to east. The rename bundle and the scheduler pipes enter
on the west edge, where the input registers line the edge. The restore, the
verdicts and the free registers leave on the east edge straight from flops.
The clock and scan ports are on the south edge. The outline is 1.5 times as
wide as it is high, sized so that cells and macros fill 60% of it.

The cell estimate follows the register count. About 150 cells serve each
tracked register (the counter with its tag match and delta, the accumulator
and free-pending bits and its share of the picker), and about 20,400 serve the
rest. At 0.141 um2 a cell on average this gives 11,000 um2 at 384. The first
synthesis replaces these figures.

.. list-table:: Main sizes (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - PHYS_REGS
     - 192
     - 384
     - 512
   * - cells
     - 49,000
     - 78,000
     - 97,000
   * - cell area (um2)
     - 6,900
     - 11,000
     - 13,700
   * - vector banks
     - 2
     - 3
     - 4
   * - macro area (um2)
     - 5,050
     - 6,610
     - 8,170
   * - core area at 60% (um2)
     - 20,000
     - 29,300
     - 36,500
   * - outline, west-east by south-north (um)
     - 173 x 115
     - 210 x 140
     - 234 x 156
   * - vector row width (um)
     - 87
     - 136
     - 173

The macro area uses 280.9 um2 for a 128x64 (8.36 x 33.6 um), 102.1 um2 for a
32x46 (6.08 x 16.8 um) and 1,556.1 um2 for a 64x256 (33.25 x 46.8 um). Every
macro has all its signal pins on its west edge on M4 and blocks M1 to M4. Each
group is therefore built as columns that face each other across a shared logic
channel, with the west column mirrored. Macros in one column abut, each column
keeps a 2 um halo, and the channel widths below are the clear width between
halos.

.. list-table:: Macro groups
   :header-rows: 1
   :widths: 16 28 18 10 28

   * - group
     - arrangement
     - size with halos (um)
     - channel (um)
     - place
   * - estimator
     - two facing columns of two
     - 34.7 x 71.2
     - 10
     - against the north edge, 10 um in from the west edge
   * - vector store
     - one row: a facing pair, then an odd bank with its own channel on its
       west side (at 328 and 384: banks 0 and 1 face each other, and bank 2
       faces the back of bank 1)
     - row width above x 50.8
     - 12 each
     - against the north edge, 20 um east of the estimator
   * - snapshot store
     - two facing columns of four
     - 34.2 x 71.2
     - 14
     - against the south edge, 5 um in from the east edge

The channel width must give the pins of one face a vertical track each on M3,
M5 and M7 (about 64 tracks per um together), and it must hold the channel's
logic at no more than about 50% density.

.. list-table:: Channel widths (estimates)
   :header-rows: 1
   :widths: 16 16 14 40 14

   * - channel
     - signal pins on one face
     - width for tracks (um)
     - logic in the channel
     - width (um)
   * - estimator
     - 420
     - 6.5
     - read steering, write port registers, counter select (about 150 um2)
     - 10
   * - vector store
     - 521 a bank
     - 8.1
     - the 256 accumulator bits that the bank stores (about 130 um2 a bank)
     - 12
   * - snapshot store
     - 608
     - 9.5
     - shadow map, capture registers (about 400 um2)
     - 14

In the routed layout of run 10 the three vector banks stand at x = 71.8,
117.0 and 162.3 um, 12 um apart, against the north edge. Banks 0 and 1 share
the channel between them, and bank 2 has the channel between it and the back
of bank 1 to itself. The global router's congestion map of the placed layout
(``runs/cru_congestion.png``, ``make image-congestion``) shows the shared
channel as the most crowded place of the die, with the pins of two banks
facing into it, while bank 2's own channel and the estimator's stay at the
level of the logic around them. Global routing ends without overflow. The
estimator and the north row turn their backs to each other, and so would two
facing pairs of vector banks at 512. Backs need only their halos, with no channel
between them. The 10 um strip west of the estimator holds the input registers
and the index hash. The snapshot group clears the north row by 17.9 um at 384
and by 33.9 um at 512. At 192 the outline is too low for that, and the group
sits beside the row with 2.7 um between their halos, which gets a placement
blockage. The north row therefore has almost no room to move. Any further shift
east runs it into the snapshot group at 192, and a shift of more than about 15
um in total (a wider inset, a gap before the row or a channel between two
backs) runs it past the east edge at 512. The reader-counter array fills the
middle below the north row, with its tag buses entering from the west. The
reclamation logic (picker, free-pending and held bits, ring and pending counts)
sits along the south face of the north row. The ``rc_*`` flops fill the 5 um
strip east of the snapshot group, where 342 flops take about 35% of the area.
The restore data crosses the east snapshot column on M5 to M7.

Tap cells are inserted after the macros are placed, because each short row
segment in a channel needs a tap of its own. Signals route on M1 to M7.

The pins on each edge follow the units behind them. On the west edge,
``ren_pc``, ``ren_hist`` and ``ren_branch`` face the estimator in the north,
the source and read tags face the counter array in the middle, and the other
rename and scheduler fields lie to the south. On the east edge, ``rc_*`` faces
the snapshot store, and ``vd_*``, ``fr_*`` and ``ren_stall`` lie to the north.
``core_clk`` is at the middle of the south edge. Each chain's ``scan_in`` and
``scan_out`` sit 2 um apart under the middle of the chain's stripe, one
twelfth of the core wide, and ``scan_en`` lies between them where the pin
placer puts it.

Clocking
--------

The block has one clock, ``core_clk``. A buffered trunk on M5 to M7 runs from
the south pin up the middle of the die to a central point. From there a
balanced distribution on M5 to M7 reaches about sixteen regions, and leaf nets
on any layer reach the registers. Only a net that reaches register or macro
clock pins is a leaf. A net that feeds clock gates and buffers alone, such as a
region's feed to its clock gates, belongs to the distribution. Clock wire above
the leaf level never runs below M5, apart from pin access and vias. The clock slew limit is 60 ps at SS,
which sets the fanout of the leaf buffers.

.. list-table:: Insertion plan at SS (estimates)
   :header-rows: 1
   :widths: 70 30

   * - part
     - plan (ps)
   * - trunk, south pin to central point
     - 110
   * - distribution to the regions
     - 120
   * - leaf, clock gates included
     - 110
   * - insertion to register clock pins
     - 340

The plan keeps 40 ps of margin below the 380 ps limit. The chip balances the
core's other units to the insertion that the tree reaches.

The macro clock pins hang on their own branches of the register tree and
receive the clock about 40 ps ahead of the flops that drive them. The macro
views ask 50 ps of hold on each input, and the early clock meets most of it
without buffers. The lead shrinks at FF, where hold is checked, and the kit's
hold buffers cover what remains. The early clock costs the paths into a macro
40 ps of setup and gives the read paths out of it the same amount. The paths
into the macros are short (the write registers sit in the channels, and the
lookup hash sits beside the estimator) and can afford it.

Clock gates sit at the head of register groups that share an enable
(accumulators, pending counts, pipeline stages gated by valid). From release
1.1 the reader counters, the ring's pending counts and older totals (one gate
per ID) and the shadow map (one gate per entry) are gated too, 304 gates more,
so that about 9,000 of the 10,800 registers (11,128 before the zero flags
were decoded from the counts) are clocked only when they can change. The registers
that capture or launch at the ports must sit near the mean clock arrival,
because the port budgets count from it.

Scan
----

Scan is full. Every flop is a scan flop (``SDFH*``), stitched into 12 chains,
from ``scan_in[i]`` to ``scan_out[i]`` on the south edge. The chains are
balanced to within one flop. They are stitched first by placement, and again
once the clock tree is built. The second stitch takes the flops of one leaf
buffer one after another, so that a shift path starts and ends under one leaf,
sees almost no skew and needs no hold buffer. Each chain runs up the west half
of its stripe of the core and back down the east half, so that it starts and
ends near its pins. The estimate of about 11,000 flops gives about
920 a chain, or 9.2 us a load at the 100 MHz shift clock. The ``SDFH`` cells
drive the chain from their inverting QN output. A chain therefore inverts the
shifted data once for each flop it passes. The clock gates take ``scan_en`` as
their test enable, and all gated clocks run while you shift. The macros are not
in the chains.

Power grid
----------

The rows carry VDD and VSS rails on M1 and M2. Vertical M5 straps and
horizontal M6 straps run over the whole block, and the M5 straps cross the
macros' horizontal M4 supply stripes and connect to them. A VDD and VSS pair
of M5 straps must cross each macro, so the M5 pitch may not exceed the 6.08 um
width of the snapshot macros. An M8 and M9 mesh sits on top, with sparse M7
straps that join the M6 straps to M8, because both of those run west to east.
The block's VDD and VSS pins are on M9.

The static drop must stay at or below 2% of the supply on VDD and on VSS
separately, measured from the M9 pins. The analysis adds a fixed macro power to
the cell power of the workload run. The macros are counted at 2.0 mW for each
128x64, 0.8 mW for each 32x46 and 3.0 mW for each 64x256, which gives 20.4,
23.4 and 26.4 mW at 192, 384 and 512 registers. The densest load is the north
row, with 9.0 mW at 384 in about 136 by 51 um.

Grade
-----

The grade is applied by a script to the stock kit at build time. It only adds
derates, tightens limits and restricts layers. Sign-off's own on-chip
variation is 5% on cells and 10% on views that are typical only, early and
late. Aging scales a delay that variation has already scaled, so the grade
multiplies the two (1.05 x 1.06 and 1.10 x 1.06) rather than adding them,
which would give 1.11 and 1.16 and leave about 0.3% of every path unaged.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - with the grade
   * - setup at SS, late derate on cells
     - 1.113 (6% aging on top of 5%)
   * - setup at SS, late derate on macros
     - 1.166 (6% aging on top of 10%)
   * - hold at FF, late derate on clock cells
     - 1.113 (6% aging on top of 5%)
   * - maximum transition at SS
     - 90 ps on data nets, 60 ps on clock nets
   * - non-leaf clock nets
     - M5 to M7 only

A script reports clock wire by layer. Its non-leaf wire below M5 must be zero,
apart from pin-access stubs and vias.

Budgets
-------

The port figures are the cycle left inside the block after the outside delay
and the 27 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - plan
     - limit
   * - setup slack at SS, after the clock tree
     - at least 0
     - 0, with 27 ps uncertainty and the grade
   * - hold slack at FF
     - at least 0
     - 0, with 8 ps uncertainty and the grade
   * - ``ren_*`` and ``core_rst_n``, pin to register
     - 472 ps
     - 410 ps outside
   * - ``sch_*``, pin to register
     - 382 ps
     - 500 ps outside
   * - register to output pin
     - 517 ps
     - 365 ps outside
   * - macro read to register (estimate)
     - about 600 ps for select, compare and wire
     - one cycle, with 253 ps of derated macro output delay
   * - lookup latency
     - 4 cycles
     - 5 cycles
   * - recovery latency
     - 3 cycles
     - 4 cycles
   * - clock insertion at SS
     - 340 ps (estimate)
     - 380 ps
   * - SLVT share of instances
     - 25%
     - 32%
   * - instances at 384
     - about 78,000 (estimate)
     - about 110,000 in one sign-off level
   * - synthesized cells, ceiling
     - about 78,000
     - 156,000, twice the estimate, because synthesis settings alone move
       the count by half
   * - static drop per rail
     - at most 2%
     - 2%
   * - throughput in the workload run
     - 6 instructions, 12 reads, 8 completions a cycle
     - the same, with no stall of the unit's own

Release 1.1 targets
-------------------

Release 1.1 keeps release 1.0.1's ports, outline, modes, constraints and
behaviour, and takes out power and cell area that serve no function. Its
targets come on top of every limit above, which still holds.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - release 1.0.1
     - release 1.1 limit
   * - power at TT in the workload run, with the macro power above
     - 56.5 mW
     - 51.5 mW
   * - of it, logic and clock power
     - 33.1 mW
     - 28.1 mW (15% less)
   * - cell area
     - 13,576 um2
     - 12,900 um2 (5% less)
   * - placed and routed instances without fill and taps
     - 114,320
     - 100,000

Power and cell area are measured by sign-off on the routed layout, and the
instance count by the project's utilization script.

Release 1.2
-----------

Release 1.2 adds the stall release register and the throttle's stall state
(*Buncrana-CRU interface*, sections Configuration registers and Throttle).
Release 1.1 is frozen and signed off, so the change is made as a functional ECO
on its routed and repaired layout. Release 1.1's RTL, testbench, model,
constraints and layout scripts stay as they are, and the build still makes
release 1.1's layout first. The RTL, model and testbench changes are patches
that the build applies to copies. The ECO synthesizes the patched RTL, brings
the changed registers' input cones into the routed database, removes the
cells that the change leaves without a load, places only the new cells, hangs
the new flops on the existing clock tree and in the nearest scan chain, and
routes incrementally. Ports, pins, outline, the placement of every other cell
and the clock tree's cells stay as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - release 1.1
     - release 1.2 limit
   * - cells added by the ECO
     - none
     - 300
   * - cell area
     - 12,890 um2
     - 12,930 um2
   * - power at TT in the workload run, with the macro power above
     - 51.2 mW
     - 51.5 mW
   * - placed and routed instances without fill and taps
     - 99,474
     - 100,000

Every other limit of release 1.1 still holds. The release 1.1 figures are
those of its sign-off record. The cell area limit binds first, because 300
cells of the block's mean size would take about 42 um2.

The new flops are scan flops. Each joins the chain of the flop nearest to it,
so the chains are no longer balanced to within one flop, and a chain that
gains an odd number of flops inverts its shifted data where it did not. The
chain lengths of the release 1.2 layout are given in *Buncrana-CRU
integration notes*, section Scan.

Release 1.3
-----------

Release 1.3 is a 1.2 GHz speed grade of release 1.2, and a drop-in for it.
The function is release 1.2's, folded into the RTL, and the outline, the
pins with their positions, layers and order, the modes and the cycle
behaviour at every port stay as they were. Only the timing views change for
the chip. The same layout is signed off at both clocks, so that it can stand
in for release 1.2 in either chip. One constraint file serves both grades,
which the variable ``CRU_GRADE`` (1100 or 1200) selects. The aging grade and
every limit that does not name the clock are those above.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - ``core_clk`` at SS, 0.63 V, 100 C
     - 909 ps
     - 833 ps
   * - uncertainty, setup and hold
     - 27 ps and 8 ps
     - 27 ps and 8 ps
   * - ``ren_*``, ``core_rst_n`` and scan inputs, outside delay
     - 410 ps
     - 376 ps
   * - ``sch_*``, outside delay
     - 500 ps
     - 458 ps
   * - outputs, outside delay
     - 365 ps
     - 334 ps
   * - scan shift clock
     - 10 ns
     - 10 ns

The core's budgets keep their share of the period (45%, 55% and 40%). Inside
the block, 430 ps are left from a rename input to its register, 348 ps from a
scheduler input and 472 ps from a register to an output, after the 27 ps of
uncertainty.

.. list-table:: Goals of the 1.2 GHz grade
   :header-rows: 1
   :widths: 46 54

   * - item
     - limit
   * - power at TT in the workload run at 1.2 GHz, with the macro power above
     - 56.0 mW: release 1.2's 27.8 mW of logic and clock scaled to the faster
       clock (30.3 mW), 23.4 mW of macro power, and 2.3 mW for faster cells
   * - cell area
     - 14,200 um2, release 1.2's 12,899 um2 and 10%
   * - placed and routed instances without fill and taps
     - 110,000

A pin may move only where a report shows that its path cannot close
otherwise, and the integration notes then name it. The layout therefore draws
every signal pin where release 1.2's abstract has it rather than letting the
pin placer order them by the new netlist. Global placement holds every channel
between facing macros, the 16 um vector channels and the 18 um snapshot
channel included, to the 50% density that the channel widths above assume.

