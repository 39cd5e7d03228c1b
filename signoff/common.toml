# FURTHER BENCH RUNS
# The bench check takes twelve runs at most, and the twelve of release 1.2
# stay as they are, so the runs of the length rule and of the header backlog
# form a further bench of the same testbench.
[[extra_bench]]
top = "tranas_u3a_tb"
files = ["tb/u3a_tb_pkg.sv", "tb/u3a_hub_model.sv", "tb/u3a_tunnel_model.sv", "tb/u3a_ring_model.sv", "tb/tranas_u3a_tb.sv"]
defines = ["FURTHER_RUNS"]
plusargs = ["+test=oversize", "+test=header_backlog"]

# REPAIR BENCH
# The runs of the disable, bad HEC and acknowledge queue rules stand in a
# testbench of their own beside the locked one.
[[extra_bench]]
top = "u3a_repair_tb"
files = ["tb/u3a_tb_pkg.sv", "tb/u3a_repair_tb.sv"]
plusargs = ["+test=disable_hub", "+test=disable_old_header", "+test=disable_tunnel", "+test=disable_readout",
            "+test=bad_hec_headers", "+test=bad_hec_data", "+test=ack_stall", "+test=ack_stall_lbad",
            "+test=bad_hec_engines", "+test=orphan_data", "+test=hopid_credit", "+test=hopid_data",
            "+test=hec_doubt"]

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

# Ports that the specification's budgets leave out of a mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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
