include = "signoff/tranas_u3a.limits.toml"
design = "eco/design.json"
patience = 3

# The release is the 1.2 layout patched by the functional ECO. The patched
# RTL and testbench are built into build/eco/src by make.
[files]
synth = "build/eco/synth/tranas_u3a.v"
def = "build/flow/results/asap7/tranas_u3a/eco/6_final.def"
gds = "build/flow/results/asap7/tranas_u3a/eco/6_final.gds"

[frozen]
start = "build/flow/results/asap7/tranas_u3a/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The list is printed by scripts/frozen_except.py from the reports of the
# two ECO stages.
except = [
  "_098888_",
  "_098889_",
  "_100426_",
  "_107616_",
  "_129382_",
  "_129383_",
  "_129384_",
  "_129385_",
  "_129386_",
  "_129409_",
  "_129410_",
  "_129411_",
  "_129412_",
  "_129413_",
  "_129414_",
  "_129429_",
  "_129430_",
  "_129431_",
  "_129432_",
  "_129433_",
  "_129434_",
  "_129435_",
  "_129436_",
  "_129495_",
  "_129497_",
  "_129498_",
  "_129499_",
  "_129500_",
  "_129501_",
  "_129502_",
  "_129503_",
  "_129504_",
  "_129505_",
  "_138728_",
  "_138729_",
  "_138730_",
  "_138731_",
  "_138732_",
  "_138733_",
  "_138734_",
  "_138735_",
  "_138736_",
  "_138737_",
  "_138738_",
  "_138739_",
  "g_engine\\[2\\].u_link.header_error$_DFF_P_",
  "load_slew17214",
  "rebuffer21560",
  "rebuffer24568",
  "rebuffer24569",
  "rebuffer24570",
  "rebuffer27844",
  "rebuffer27861",
  "rebuffer28665",
  "rebuffer934",
  "remap22412",
  "remap23530",
  "remap23531",
  "remap23532",
  "u_hub_if.in_data\\[35\\]$_DFF_P_",
  "u_hub_if.in_data\\[43\\]$_DFF_P_",
]
reason = "the ECO removes the gates of the changed registers' old cones that nothing else reads, and the repair after it moves the cells that it resizes and a port buffer beside one of them"

# FURTHER BENCH RUNS
# The bench check takes twelve runs at most, and release 1.2 has twelve, so
# the runs of the length rule and of the header backlog form a further
# bench of the same testbench.
[[extra_bench]]
top = "tranas_u3a_tb"
files = ["build/eco/src/tb/u3a_tb_pkg.sv", "build/eco/src/tb/u3a_hub_model.sv", "build/eco/src/tb/u3a_tunnel_model.sv",
         "build/eco/src/tb/u3a_ring_model.sv", "build/eco/src/tb/tranas_u3a_tb.sv"]
defines = ["FURTHER_RUNS"]
plusargs = ["+test=oversize", "+test=header_backlog"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hub_in_sop", "tunnel_in_bytes"]
reason = "framing follows the header's length field, so the block reads neither the hub's sop nor the transport layer's byte count"

[[allow]]
what = "unread_input"
names = ["tunnel_out_credit[5]", "tunnel_out_credit[6]", "tunnel_out_credit[7]"]
reason = "credit bits of paths 5 to 7, which have no engine in the five-engine build"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.request", "u_ring_cdc.acknowledge"]
reason = "four-phase handshake of a ring register access, each level through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.request_write", "u_ring_cdc.request_address", "u_ring_cdc.request_wdata"]
to = ["u_ring_cdc.req_write", "u_ring_cdc.req_address", "u_ring_cdc.req_wdata"]
reason = "held on the ring side while the request is up, loaded on the core side once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.response_error", "u_ring_cdc.response_rdata"]
to = ["u_ring_cdc.ring_resp_error", "u_ring_cdc.ring_resp_rdata"]
reason = "held on the core side while the acknowledge is up, loaded on the ring side once the synchronized acknowledge is seen"

# Scan drives the resets straight from the pins, so the reset scheme holds in
# the functional modes only, and shift mode is not searched.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "each reset pin reaches a two-flop synchronizer in each clock domain"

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

# Ports that the specification's budgets leave out of a mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_rst_n", "ring_rst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"
