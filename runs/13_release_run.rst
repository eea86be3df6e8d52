Run 13: the record renewed, and the release run
===============================================

``signoff run --release`` compares the run's main figures with
``runs/signoff.csv``, within 2% (a slack within 2% of the period), and
sign-off refuses ``--release`` and ``--record`` in one run. The file still
held record 08's figures, of the layout of record 07 (cell area 13,976 um2
against 13,576, 2.9% apart), so the release run needed the release layout's
record first.

Renewing the record
-------------------

While run 12 was still in its port audit, a sign-off run of six groups with
``--record`` (``--only size,placement,routing,slack,power,bench``, ``-j 6``,
in a work tree at commit 5ead63d whose build folder held the release layout:
same routed DEF and synthesized netlist, MD5 as in record 12) renewed 15 of
the file's 19 figures, as sign-off does for the checks that an ``--only`` run
includes:

::

    PASS  size         2 of 2 items passed, 84 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  bench        14 of 14 items passed, 893 s
    PASS  routing      6 of 6 items passed, 1273 s
    PASS  power        3 of 3 items passed, 1376 s
    PASS  slack        36 of 36 items passed, 1561 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL cru (not signed off): 6 passed; ...

The four it left, from checks outside the six groups, stayed record 08's:
timed endpoints 48,980, exceptions 1, excepted endpoints 0 and die aspect
1.49885. That file was committed as e072c44. Run 12 later wrote the whole
file; it differs only in two of those four (timed endpoints 48,978, die
aspect 1.49809, both well within 2%), and it replaced the partial one in
commit ecb4923.

The release run
---------------

``signoff run signoff/cru.toml --release -j 8`` ran in a work tree at commit
e072c44 (the renewed record, an empty pending list), on copies of run 12's
rebuilt synthesized netlist, routed DEF, GDS and SRAM views, from 19:08:42.
Its port audits ran side by side from 19:24:31; shift ended at 21:18 and func
at 21:20. It took 2 h 12 min 48 s, exited 0, and the largest resident set of
one process was 10.0 GB (GNU time). Its last lines:

::

    PASS  exceptions   3 of 3 items passed, 7943 s
    PASS  clocks       10 of 10 items passed, 7944 s
    PASS  constrained  19 of 19 items passed, 7945 s
    PASS  sdc          22 of 22 items passed, 7946 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=77742 die_area_um2=29987 core_area_um2=29228 cell_area_um2=13576
             wire_length_um=6.3606e+05 power_mw=56.542 period_ns=0.909 setup_slack_ns=0.03158
             hold_slack_ns=0.010514 timed_endpoints=48978 exceptions=1 excepted_endpoints=0 die_aspect=1.4981
    SIGNOFF PASS cru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed as in record 12, with the same notes (DRC on 66 of
330 windows, 40,644 markers in 13 rules that stock blocks also break; the W2
region-filter mutant survives). Its figures are those of run 12 exactly, so
they also equal the whole file that replaced the partial one.
