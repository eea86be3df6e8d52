# Tool command lines

# Synthesis: gatesyn. DESIGN_HOME lets the constraints read the grade script.
# GUESS-203 and GUESS-204 stay warnings: synthesis steers only by the design's transition limit and raises it
# to 102 ps, while layout keeps 90 ps on data and 60 ps on clocks.
SYNTH_CMD = DESIGN_HOME=$(CURDIR) gatesyn --no-guess --allow GUESS-203,GUESS-204 tools/synth.tcl
SYNTH_SUMMARY := grep -E "FLOW-04[0-2]"

# Floorplan, placement and later layout stages: laypnr, which runs OpenROAD's Tcl
PNR_CMD = laypnr -exit

# Pictures: OpenROAD's viewer without a display
VIEW_CMD := QT_QPA_PLATFORM=offscreen openroad -gui -no_init

# Shrink a picture to a few colours for the repository
PALETTE_CMD := convert -colors 8

# Sign-off
SIGNOFF_CMD := signoff

# Equivalence of the final netlist with the RTL: eqcheck, through the synthesized netlist
EQUIV_CMD := tools/equiv.sh

# Equivalence of the synthesized netlist with a release's RTL: eqcheck
EQUIV_RELEASE_CMD := tools/equiv_release.sh

# Layout options of laypnr's own, which the layout scripts take from the environment:
# - REPAIR_DESIGN_ARGS: slew and load repair also on nets that case analysis holds constant (the scan enable's tree).
# - CTS_ARGS: the tree builder spends skew on timing unless bounded; the bound is the specification's 30 ps.
PNR_ENV = REPAIR_DESIGN_ARGS=-case_ports CTS_ARGS='-max_skew 30' \
    ECO_REPAIR=tools/eco_repair.tcl TRUNK_ROUTING=tools/trunk_routing.tcl

# Four-state simulation of the testbench: Poppy
SIM_CMD := poppy sim
export SIM_CMD

# The functional ECO's hooks: laypnr's netlist update, and the routed repair held to the change
ECO_ENV = ECO_UPDATE=tools/eco_update.tcl ECO_REPAIR=tools/eco_functional_repair.tcl
