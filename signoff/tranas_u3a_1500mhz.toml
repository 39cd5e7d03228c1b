include = ["signoff/tranas_u3a_1500mhz.limits.toml", "signoff/common.toml", "signoff/five_engines.toml"]
design = "design_1500mhz.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "667", HUB_DELAY = "266.8", TUNNEL_DELAY = "333.5" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "667", HUB_DELAY = "266.8", TUNNEL_DELAY = "333.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "667", HUB_DELAY = "266.8", TUNNEL_DELAY = "333.5" }

# POWER
# As at 1.41 GHz, the IR run adds a full access of every macro to the
# workload's power. A full access scales with the clock, so the 4.0 and
# 3.9 mW of the 709 ps grade become 4.25 and 4.15 mW at 667 ps.
[power]
workload = "test=workload"
mode = "func"
macro_mw.fakeram_256x64 = 4.25
macro_mw.fakeram7_128x64 = 4.15

# Budgets of the data ports in shift mode, as in the functional modes
[[timing.port]]
name = "hub_*"
modes = ["shift"]
input_ns = [0.0, 0.2668]
output_ns = [0.0, 0.2668]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tunnel_*"
modes = ["shift"]
input_ns = [0.0, 0.3335]
output_ns = [0.0, 0.3335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8
