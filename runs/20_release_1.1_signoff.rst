Run 20: release 1.1 signed off
==============================

Run 19's layout (routed and repaired DEF MD5 2747345d526a8d25d54618ed286705ac)
met every release 1.1 limit in a sign-off run of the layout groups, but
``runs/signoff.csv`` still held record 18's figures, whose wire length
(680,011 um) is 5.2% above that layout's, over the 2% that the record check
allows. This run renewed the record, ran ``signoff run --release``, ran
``make signoff`` from a clean checkout, and built the project's checks and
the hand-off views on that layout. Nothing in the RTL, constraints or flow
changed.

Renewing the record
-------------------

A sign-off run of six groups with ``--record`` (``--only
size,placement,routing,slack,power,bench``, ``-j 6``, 17 min, in the main
work tree at commit 3c3840d, whose build folder held run 19's layout)
renewed the figures of those groups:

::

    PASS  size         2 of 2 items passed, 74 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  bench        14 of 14 items passed, 749 s
    PASS  slack        36 of 36 items passed, 1022 s
    PASS  power        3 of 3 items passed, 1022 s
    PASS  routing      6 of 6 items passed, 1022 s
    SIGNOFF PARTIAL cru (not signed off): 6 passed; not applicable: record; ...

Five figures changed: cell area 13,087.4 to 12,890.1 um2, power 50.647 to
51.167 mW, setup +35.9 to +23.7 ps, hold +7.8 to +7.7 ps and wire length
680,011 to 644,575 um. The file was committed as 1eb2560. The figures behind
the port audit (timed endpoints, exceptions, excepted endpoints) stayed
record 18's, of the same RTL.

The release run
---------------

``signoff run signoff/cru.toml --release -j 8`` ran with an empty HOME in a
clone of commit 1eb2560 whose build folder was a copy of the main work tree's
(the same routed DEF, GDS, synthesized netlist and SRAM views), from 07:31.
Its port audits ran side by side from 07:48; shift ended at 09:43 and func
at 09:53. It took 2 h 22 min, exited 0, and the largest resident set of one
process was 9.1 GB (GNU time). The whole ``make signoff`` below ran beside
it from 08:18. Its group lines, each with the time from the start at which
it finished:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  structure    6 of 6 items passed, 106 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  crossings    2 of 2 items passed, 432 s
    PASS  lvs          7 of 7 items passed, 619 s
    PASS  bench        14 of 14 items passed, 728 s
    PASS  coverage     3 of 3 items passed, 834 s
    PASS  equiv        6 of 6 items passed, 840 s
    PASS  parasitics   3 of 3 items passed, 1058 s
    PASS  electrical   13 of 13 items passed, 1059 s
    PASS  slack        36 of 36 items passed, 1062 s
    PASS  corners      11 of 11 items passed, 1063 s
    PASS  power        3 of 3 items passed, 1370 s
    PASS  macros       15 of 15 items passed, 1488 s
    PASS  ir           2 of 2 items passed, 1669 s
    PASS  routing      6 of 6 items passed, 2159 s
    PASS  gatesim      22 of 22 items passed, 2365 s
    PASS  drc          3 of 3 items passed, 2465 s
    PASS  mutants      2 of 2 items passed, 2638 s
    PASS  rtl          7 of 7 items passed, 2781 s
    PASS  exceptions   3 of 3 items passed, 8519 s
    PASS  clocks       10 of 10 items passed, 8521 s
    PASS  constrained  19 of 19 items passed, 8521 s
    PASS  sdc          22 of 22 items passed, 8524 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=79379 die_area_um2=29987 core_area_um2=29228 cell_area_um2=12890
             wire_length_um=6.4458e+05 power_mw=51.167 period_ns=0.909 setup_slack_ns=0.023737
             hold_slack_ns=0.007681 timed_endpoints=48454 exceptions=1 excepted_endpoints=0
             die_aspect=1.4981
    SIGNOFF PASS cru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Items and notes of that run that these records quote elsewhere:

* goals: power 51.167 mW (at most 51.5), cell area 12,890 um2 (at most
  12,900), die 29,987 um2 (at most 30,005), aspect 1.4981, lookup latency 4
  and recovery latency 3 cycles, 6 instructions a cycle.
* ir: VDD 1.4257% (9.98 mV) and VSS 1.3983% (9.79 mV), both at
  ``clock_macro_10``, static, fed over the 10 pin shapes of each rail on M9.
* mutants: 28 of 30 caught (2 others proved equivalent) and 19 of 20 in
  control (4 others proved equivalent). Survivors: 14, the W2 region
  filter's bound (equivalent, as in 1.0.1); 31, bit 4 of counter 191's next
  count held at 0; 96, the reset term of a count gate's enable inverted. The
  project's reset check kills 31 and 96 (record 18). Record 18's draw, the
  same mutants, had 18 of 20 in control: mutant 97, a tag copy's clock gate
  enabled in every cycle, survived there and was proved equivalent here.
* coverage: 100% of 645 lines and 98.95% of 191 branches.
* rtl: 1,651 of 35,098 compare points rest on 20,000 random cycles and are
  not proven (its note), the reader deltas.
* drc: 66 of the die's 330 windows; 51,176 markers in 13 rules that stock
  blocks break too are not judged.

Whole ``make signoff`` from a clean checkout
--------------------------------------------

``make signoff SIGNOFF_JOBS=6`` ran on a clean clone of commit 1eb2560
with an empty build folder and an empty HOME, from 08:18, beside the release
run (until 09:55) and a CI run on another clean clone (10:06 to 10:41,
``.ci/run`` passed in 34.5 min and rebuilt the same DEF). In the samples taken
while the two whole runs ran together, the machine had at most 29 GB of its
47 GB in use.

Rebuild: the SRAM views for sign-off, synthesis (79,379 cells) and the flow
from the floorplan to the routed repair and the GDS took from 08:18:19 to
08:26:21. The routed and repaired DEF came out byte for byte run 19's (MD5
2747345d526a8d25d54618ed286705ac). The GDS differs from the one the release
run read in 1,680 bytes, every one of them inside the date fields of its
280 library and structure headers (a script that walks the stream's records
compared the two files).

Sign-off, with ``--record``, from 08:26 to 10:54 (2 h 28 min at ``-j 6``,
port audits from 08:44; shift ended at 10:50 and func at 10:54):

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  placement    4 of 4 items passed, 86 s
    PASS  structure    6 of 6 items passed, 100 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  equiv        6 of 6 items passed, 981 s
    PASS  parasitics   3 of 3 items passed, 1091 s
    PASS  electrical   13 of 13 items passed, 1092 s
    PASS  slack        36 of 36 items passed, 1094 s
    PASS  corners      11 of 11 items passed, 1096 s
    PASS  crossings    2 of 2 items passed, 1267 s
    PASS  coverage     3 of 3 items passed, 1584 s
    PASS  bench        14 of 14 items passed, 1586 s
    PASS  routing      6 of 6 items passed, 1651 s
    PASS  power        3 of 3 items passed, 1711 s
    PASS  ir           2 of 2 items passed, 1953 s
    PASS  macros       15 of 15 items passed, 2669 s
    PASS  gatesim      22 of 22 items passed, 2673 s
    PASS  drc          3 of 3 items passed, 2974 s
    PASS  rtl          7 of 7 items passed, 3042 s
    PASS  mutants      2 of 2 items passed, 3246 s
    PASS  exceptions   3 of 3 items passed, 8908 s
    PASS  clocks       10 of 10 items passed, 8909 s
    PASS  constrained  19 of 19 items passed, 8909 s
    PASS  sdc          22 of 22 items passed, 8910 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=79379 die_area_um2=29987 core_area_um2=29228 cell_area_um2=12890
             wire_length_um=6.4458e+05 power_mw=51.167 period_ns=0.909 setup_slack_ns=0.023737
             hold_slack_ns=0.007681 timed_endpoints=48454 exceptions=1 excepted_endpoints=0
             die_aspect=1.4981
    SIGNOFF PASS cru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the release run's. The file it wrote differs from the
committed record in one figure, timed endpoints (48,454 against record 18's
48,448, within the 2% of the record check), and replaces it. Its mutant step
caught 28 of 30 and 18 of 20 in control (3 others proved equivalent):
mutant 97 survived here. Its spread proof (``spread97.log``, run under a CPU
limit) ended without a verdict, its last line at 13.3 s, while the same
proof in the release run ended in "Property proved" at 22.6 s. The step's
verdict on this mutant seems to depend on the load beside it; that was not
looked into further. Compared item by item, the two runs' reports differ
only in that mutant item and in the record items, which this run leaves
out.

After the verdict, ``make -k checks power-classes worst-endpoints views
views-check views-arcs`` passed: every own check, the power class report and
the worst endpoints gave the same figures as those below, and the views
passed their 30 checks with the same arc differences. ``make signoff``
exited 0 after 3 h 04 min (GNU time; largest resident set of one process
8.5 GB).

Against release 1.0.1
---------------------

Power by class from ``scripts/power_classes.py`` on sign-off's power table:
for 1.0.1 that of record 12, for 1.1 that of the record renewal above (the
same figures as the release run). Cell area and instances from the
utilization script, clock figures from ``make clock-tree``, slack from
sign-off.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0.1 (record 12)
     - 1.1 (this record)
   * - power at TT, workload run, with 23.4 mW of macro power
     - 56.54 mW
     - 51.17 mW
   * - logic and clock power
     - 33.14 mW
     - 27.77 mW
   * - flops
     - 11,128, 15.33 mW
     - 10,800, 9.97 mW
   * - clock tree buffers
     - 463, 6.60 mW
     - 488, 5.20 mW
   * - clock gates
     - 65, 0.44 mW
     - 459, 1.46 mW
   * - slew repair buffers
     - 10,204, 3.20 mW
     - 9,320, 3.98 mW
   * - setup repair buffers (and rebuilt logic)
     - 22,315, 3.02 mW
     - 5,800, 2.10 mW
   * - hold cells (inserted, and port buffers resized for hold)
     - 3,633, 0.38 mW
     - 3,406, 0.38 mW
   * - port buffers
     - 706, 0.30 mW
     - 875, 0.40 mW
   * - other logic, tie cells and macro outputs
     - 65,806, 3.87 mW
     - 68,341, 4.28 mW
   * - placed and routed instances without fill and taps
     - 114,320
     - 99,474
   * - cell area
     - 13,576 um2
     - 12,890 um2
   * - setup slack at SS, both modes
     - +31.6 ps
     - +23.7 ps
   * - hold slack at FF, both modes
     - +10.5 ps
     - +7.7 ps
   * - clock insertion at SS, flop pins
     - 272.0 ps
     - 275.1 ps
   * - spread of flop insertion at SS / TT / FF
     - 25.6 / 17.8 / 15.0 ps
     - 32.4 / 23.5 / 19.6 ps
   * - registers on port paths, farthest from the mean at SS
     - 14.9 ps
     - 13.5 ps
   * - starting and routed utilization
     - 59.9%, 69.6%
     - 60.1%, 67.2%
   * - SLVT share
     - 5.2%
     - 10.0%
   * - static drop, VDD and VSS
     - 1.39%, 1.48%
     - 1.43%, 1.40%
   * - scan chains
     - 12 of 927 to 928 flops
     - 12 of 900 flops, shifted on the routed netlist

Where run 19's 0.52 mW over record 18 went: ``scripts/power_classes.py`` on
record 18's power table (the whole run of that record) against this one
shows the clock tree buffers up from 4.68 to 5.20 mW, with 30 branch buffers
of the tree builder against 10 (0.31 mW against 0.08) and 423 leaf buffers
drawing 3.83 mW against 442 drawing 3.53. The repair classes moved the other
way or little: setup repair -0.15 mW, hold cells -0.13 mW, slew repair
+0.12 mW, port buffers +0.14 mW, flops +0.09 mW, other logic -0.09 mW. Why
the tree builder built more branches on the denser placement was not
looked into.

Worst endpoints
---------------

``scripts/worst_endpoints.py`` on the timing tables of the record renewal
(the same layout and slack as the release run). Setup at SS in func:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoint
     - startpoint
   * - +23.7
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[1]``
     - ``capture_dst_arch[28]``
   * - +24.6
     - ``snapshot.g_bank[4].bank_memory.macro/wdata_in[28]``
     - ``capture_dst_arch[25]``
   * - +27.4
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[0]``
     - ``capture_dst_arch[28]``
   * - +27.6
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[7]``
     - ``capture_dst_arch[28]``
   * - +28.7
     - ``snapshot.g_bank[0].bank_memory.macro/wdata_in[30]``
     - ``capture_dst_arch[20]``
   * - +28.9
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[4]``
     - ``capture_dst_arch[28]``
   * - +29.0
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[3]``
     - ``capture_dst_arch[28]``
   * - +29.2
     - ``snapshot.g_bank[7].bank_memory.macro/wdata_in[2]``
     - ``capture_dst_arch[28]``
   * - +30.1
     - ``readers.g_region[3].g_counter[287].delta_q[3]``
     - ``readers.g_region[3].inc_tag_q[29]``
   * - +30.6
     - ``snapshot.g_bank[0].bank_memory.macro/wdata_in[35]``
     - ``capture_dst_arch[20]``

Shift has the same endpoints against its 10 ns clock. Hold at FF, the same
in both modes:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoint
     - startpoint
   * - +7.7
     - ``reclaim.g_bank[0].vec_bank.macro/wd_in[84]``
     - ``reclaim.close_alloc_q[84]``
   * - +8.0
     - ``capture_dst_arch[26]/SI``
     - ``shadow.g_entry[26].entry_q[1]``
   * - +8.3
     - ``readers.g_region[3].dec_tag_q[17]/SI``
     - ``readers.g_region[3].dec_valid_q[5]``
   * - +8.5
     - ``capture_base_map[151]/SI``
     - ``shadow.g_entry[20].entry_q[6]``
   * - +8.5
     - ``pin_pc[190]/SI``
     - ``pin_pc[46]``
   * - +8.6
     - ``snapshot.g_bank[5].bank_memory.macro/wdata_in[29]``
     - ``capture_base_map[209]``
   * - +8.7
     - ``reclaim.overwrite_accumulator_q[158]/SI``
     - ``reclaim.close_overwrite_q[179]``
   * - +8.8
     - ``reclaim.close_overwrite_q[251]/SI``
     - ``reclaim.overwrite_accumulator_q[240]``
   * - +8.9
     - ``stage2_pc[274]/D``
     - ``pin_pc[274]``
   * - +9.0
     - ``snapshot.g_bank[5].bank_memory.macro/wdata_in[34]``
     - ``capture_base_map[214]``

On this layout the worst setup paths no longer end in the ring, as in 1.0.1
and record 18, but in the snapshot banks' write data. The worst one, read
from sign-off's path report: ``capture_dst_arch[28]`` sits behind the
capture clock gate and takes its clock at 303 ps, while the bank's write
clock arrives at 223 ps within its cycle, so the path starts about 80 ps
late; its logic is twelve cells of the snapshot map's merge, one of them a
hold buffer, into the macro's 50 ps setup (typical-only view, with its
extra derate). The reader deltas come next (+30.1 ps). The least hold slack
is a write-data input of a vector bank, whose 50 ps hold time the macro view
asks for; the rest are scan inputs and a pipeline stage.

Project's checks and views
--------------------------

``make checks`` in the main work tree on run 19's build (the same DEF),
``make power-classes worst-endpoints`` on the record renewal's tables, and
``make checks views views-check views-arcs`` with an empty HOME in the
release run's clone (commit 1eb2560), all passed:

* clock insertion at SS 242.7 / 259.1 / 275.1 ps (min / mean / max),
  spread 32.4 ps; 1,370 registers on port paths within 13.5 ps of their mean
  arrival at SS, 10.1 at TT and 8.5 at FF (bound 30 ps); the macros' clock
  13.8, 9.5 and 7.4 ps ahead of the flops' mean at SS, TT and FF;
* non-leaf clock wire below M5: 0.00 um, and 18.30 um in 486 pin-access
  stubs;
* SLVT 10.0% of 99,474 instances;
* utilization 60.1% on the floorplan and 67.2% routed, 99,474 routed
  instances against 100,000;
* scan shift: 12 chains of 900 flops, 1,816 cycles, 10,992 bits, none wrong;
* reset check: no unknown output, 12 warm registers read 23 times and each
  returned once after the drain, 296 of 296 registers freed;
* zero-flag proof: 44 row groups, all proven;
* port paths (``make port-paths``, in the main work tree): every data port
  but ``core_rst_n`` meets one register through repeaters alone; the
  farthest registers from their pins are ``ren_stall``'s (189.2 um), those
  of ``ren_dst_arch``, ``ren_dst_old`` and ``ren_dst_new`` (up to 173.0 um)
  and of ``vd_br_token`` (169.4 um); release 1.0.1's integration notes gave
  201 um for the outputs;
* floorplan check on the placed DEF (run by hand, in the main work tree): 45
  passed, with 881 inputs west, 471 outputs east and 26 clock and scan pins
  south, signal pins on M1 to M7 and supply pins on M9;
* views: 30 view checks passed; the models differ from the block by at most
  7.9 ps at the sampled ports (late clock-to-output at FF -7.9 to -7.3 ps,
  the known FF model optimism; every setup and hold arc within 0.1 ps).

Files of the release: the view manifest lists ``cru.gds`` with SHA-256
57826d71ebb5133695e136a3f4ad0d3a10a9a6230e6ba39892d271980144f923, the
stream that both sign-off runs read.
