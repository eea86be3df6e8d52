include = "signoff/cru.limits.toml"
design = "eco/design.json"
patience = 10

# synth is the patched RTL's synthesis as patched into release 1.1's synthesized netlist: the whole resynthesis
# (build/eco/synth/cru.v) with only the changed registers' input cones taken into 1.1's netlist, as the ECO stage
# takes them into the routed one. Against the whole resynthesis, whose logic outside the change is restructured, the
# equivalence proof left 13 reader-delta next states undecided (record 22). The rtl check and the project's own
# equivalence (make eco-equiv) compare the ECO layout's netlist with the patched RTL itself.
[files]
synth = "build/eco/synth/cru_patched.v"
def = "build/eco/flow/12_functional_eco.def"
gds = "build/eco/flow/cru.gds"

# Typical-only SRAM macros of the kit, with the project's own models. Their timing views
# are the kit's less its placeholder power (make macro-views), so that IR analysis uses
# the specification's macro power alone.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/kit/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "build/kit/fakeregfile_32x46.lib" }
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "build/kit/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/cru.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru.sdc"]

# Port budgets in scan shift: the functional ones, against the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sch_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the 12 chains by placement"

# The 192-register bench (finding R4) runs in the project's own bench script
# (make bench), not as an [[extra_bench]]: the mutant step elaborates the RTL
# once at its default size and ignores an extra bench's defines, so that bench
# fails there with no mutant on.

# Release 1.2 is a functional ECO on release 1.1's routed and repaired layout
[frozen]
start = "build/flow/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the stall release ECO removes the gates of the old throttle compare and adds nine flops to the clock tree"
except = [
    # gates of the throttle compare that the new compare against the held level replaces
    "_135893_",
    "_135894_",
    "_135895_",
    "_135897_",
    "_135898_",
    "_135899_",
    "_135900_",
    "_135901_",
    "_135912_",
    "_135914_",
    "_135918_",
    "_135919_",
    "_135920_",
    "_135921_",
    "_135922_",
    "_135923_",
    "_136040_",
    "_136042_",
    "_136043_",
    "_136045_",
    "_142288_",
    "_142289_",
    "_142290_",
    "_142291_",
    "_142292_",
    "_142479_",
    "_142480_",
    "_142481_",
    "_142482_",
    "_142484_",
    "_142488_",
    "_142489_",
    "_142490_",
    "_142541_",
    "_150731_",
    "_150732_",
    "hold164903",
    "load_slew142115",
    "load_slew142116",
    "load_slew142119",
    "rebuffer155545",
    "rebuffer155680",
    "rebuffer155681",
    "rebuffer155761",
    # the stall release register and the throttle stall state, new sinks of the clock tree
    "ring.stall_hold_q*",
    "ring.stall_release_q*",
]

# Release 1.2 targets of the specification
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cell_area_um2"
max = 12930

[[goal]]
figure = "power_mw"
max = 51.5

[[goal]]
figure = "nets_rerouted"
