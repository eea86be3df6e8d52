Run 14: layout scripts on OpenROAD's options, and the outline held
=================================================================

The layout scripts gave three options that OpenROAD does not have: the rows
and sites of ``initialize_floorplan``, the skew bound of
``clock_tree_synthesis`` and the repair of case-analysis nets in
``repair_design``. The floorplan now gives the outline with ``-die_area`` and
``-core_area``, and the other two options come from ``PNR_ENV`` in
``tools/tools.mk`` (``CTS_ARGS`` and ``REPAIR_DESIGN_ARGS``), as the setup
repair option already did. The stage keys of the Makefile now include that
environment, so a changed option reruns the stages that read it.

The floorplan also sized the core from the synthesized cell area. Any change
of cell area would have moved the outline, which is part of the interface, so
the outline is now a fixed setting: release 1.0's 516 rows of 3,885 sites
(211.95 x 141.48 um die).

Check
-----

Both changes were rebuilt from release 1.0.1's synthesized netlist with
``make eco``, first the options (3 min 27 s, eight threads) and then the fixed
outline (four threads), each in a build folder of its own. Every stage's DEF
matched release 1.0.1's byte for byte, and the routed and repaired one has the
release MD5:

::

    3c42f12f2efeff813fb612553eabc0c5  10_route.def
    06fe7425a891be1ef79a84864dcd2805  11_eco.def

Sign-off was not rerun on these builds, since the layout is the same file as
record 12's.
