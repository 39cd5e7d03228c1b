include = ["signoff/tranas_u3a_8e.limits.toml", "signoff/common.toml"]
design = "design_8e.json"
patience = 6

# A trial layout is judged in place of the flow's with -D layout=FOLDER.
[vars]
layout = "build/flow_8e/results/asap7/tranas_u3a/base"

[files]
synth = "build/flow_8e/synth/tranas_u3a.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "709", HUB_DELAY = "285", TUNNEL_DELAY = "355" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "709", HUB_DELAY = "285", TUNNEL_DELAY = "355" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "709", HUB_DELAY = "285", TUNNEL_DELAY = "355" }

# POWER
# Each macro's clock runs only when it is accessed, so Liberty gives it the
# power of the workload's accesses alone. The IR run adds a full access on
# top: the specification's 4 mW for a 256x64, and for a 128x64 the kit's
# own 3.9 mW at a full clock, above the specification's 2.5 mW, which a
# BIST run draws from every macro at once.
[power]
workload = "test=workload"
mode = "func"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_128x64 = 3.9

# Budgets of the data ports in shift mode, as in the functional modes
[[timing.port]]
name = "hub_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tunnel_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# OUTLINE
# The die that the derivative's synthesis gives at 62% utilization and 2.5:1
# (466.393 x 189.184 um, 88,234.09 um2)
[[goal]]
figure = "die_area_um2"
max = 88234.1
