Run 21: the stall release ECO, attempts A to E
===============================================

Release 1.2 adds the stall release register and the throttle's stall state
(*Buncrana-CRU specification*, section Release 1.2) as a functional ECO on
release 1.1's routed and repaired layout (DEF MD5
2747345d526a8d25d54618ed286705ac). This record holds the ECO runs that
decided something on the way and did not become the layout: five attempts,
A to E, each run of the ECO stage (``flow/functional_eco.tcl`` as it stood
then) on 1.1's database, in the main work tree. Attempt F,
the layout of release 1.2, is record 22.

What was kept of them: the build folders of these attempts were lost with
the machine before this record was written, so the figures below are those
that each run's log and reports gave at the time, and nothing more. The ten
worst endpoints of each attempt, its chain lengths and, for A to D, its
power and cell area were not kept; where a figure is missing the table says
so. Slack is the flow's own (routed parasitics, SS with the grade for setup,
FF for hold) unless it says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - attempt
     - what changed
     - result
     - what it decided
   * - A
     - The whole netlist of the patched RTL's synthesis given to the
       netlist update as the target
     - Stopped before placement: the update would have changed the kind of
       all 10,800 flops (synthesis gives plain flops, the layout holds their
       scan twins) and removed 12,563 cells. Nothing was placed or routed.
     - The target must be the routed netlist itself with only the changed
       registers' input cones of the new synthesis: ``scripts/eco_netlist.py``
       writes it, and registers keep their names.
   * - B
     - First target netlist from that script
     - Stopped after the update: 1,366 cell inputs were connected to new
       nets. The script had escaped the bits of bus nets, so the update read
       them as other nets.
     - The script's escape rule: an escaped name keeps its escape and its
       closing blank, and a bus bit is written as the routed netlist writes
       it.
   * - C
     - First RTL patch: a second compare of the throttle totals against the
       stall release, beside the compare against the limit, chosen by the
       stall state; repair over the whole design
     - Routed. 586 cells added. Setup -69 ps (flow) at ``stall_hold_q``:
       the totals arrive late in the cycle, and the second compare and the
       choice after it came on top of the path that 1.1 had closed with one
       compare.
     - The RTL patch now picks one level from registers (the limit, or the
       lower of limit and release while a stall is held) and keeps release
       1.1's single compare; the review of the change (*Buncrana-CRU design
       review*, section Release 1.2 review) covers the new form.
   * - D
     - The one-compare RTL; repair over the whole design
     - Routed. Setup +1.75 ps (flow). 609 cells added, 372 resized: 270
       hold buffers padding paths far from the change, and 230 tie cells
       where the repair split constant nets.
     - Repair only what the change touched: start cells outside the changed
       registers' input cones are held (``dont_touch``), and hold repair
       takes only the endpoints that miss.
   * - E
     - Repair held to the cones, hold misses only
     - Routed. 126 cells added, 44 removed. A partial sign-off run on this
       layout passed size, placement, frozen and slack, and gave: setup
       +16.5 ps at ``stall_hold_q``, hold +1.3 ps at FF at
       ``decide_instr[1]/SI``, cell area 12,899.07 um2, power 51.196 mW, 377
       nets rerouted, frozen passed. The repair's options for more rounds
       and for rounds of any gain, each tried once, changed nothing.
     - The hold end was a new flop's scan output into the start flop that it
       was stitched ahead of, clocked from another leaf of the tree: each new
       flop now takes its clock from the leaf of the flop it is stitched
       ahead of (attempt F, record 22).

Against release 1.1 (record 20: setup +23.7 ps, hold +7.7 ps, cell area
12,890.1 um2, power 51.167 mW), attempt E was the first whose figures met
release 1.2's targets of cells added (at most 300), cell area (at most
12,930 um2) and power (at most 51.5 mW); its hold margin of 1.3 ps was the
reason for one more attempt.
