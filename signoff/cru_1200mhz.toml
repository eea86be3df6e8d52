include = "signoff/cru_1200mhz.limits.toml"
design = "design.json"
patience = 10

[files]
synth = "build/synth/cru.v"
def = "build/flow/11_eco.def"
gds = "build/flow/cru.gds"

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
vars = { CRU_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/cru.sdc"]
vars = { CRU_GRADE = "1200" }

# Power at the grade's clock: the bench runs at design.json's 909 ps unless a run names its period first
[power]
workload = "test=workload +period_ns=0.833"

# Port budgets in scan shift: the functional ones, against the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.334]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sch_*"
modes = ["shift"]
input_ns = [0.0, 0.458]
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

# Release 1.3 targets of the 1.2 GHz grade: release 1.2's logic and clock power scaled to the faster clock with the
# specification's macro power and an allowance for faster cells, release 1.2's cell area plus 10%, and the routed
# instances without fill and taps
[[goal]]
figure = "power_mw"
max = 56.0

[[goal]]
figure = "cell_area_um2"
max = 14200

[[goal]]
figure = "placed_cells"
max = 110000
