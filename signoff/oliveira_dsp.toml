include = ["signoff/oliveira_dsp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
odb = "6_final.odb"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$odb"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORT BUDGETS
# The specification leaves them open: a quarter of the core_clk period in func, and a quarter of the
# 40 ns shift period on every port in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_hs_a.ack_q", "u_apb_bridge.u_hs_a.req_q", "u_apb_bridge.u_hs_b.ack_q",
        "u_apb_bridge.u_hs_b.req_q", "u_apb_bridge.u_hs_c.ack_q", "u_apb_bridge.u_hs_c.req_q"]
reason = "the three copies of the four-phase request and acknowledge, each through its own two-flop synchronizer, voted after it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
reason = "asynchronous assertion, release through one reset synchronizer per handshake copy in the APB domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "asynchronous assertion, release through one synchronizer per voted copy, one in the stream port and one per handshake copy in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_hs_a.write_hold", "u_apb_bridge.u_hs_b.write_hold", "u_apb_bridge.u_hs_c.write_hold",
        "u_apb_bridge.req_wdata", "u_apb_bridge.req_addr"]
reason = "APB holding registers, stable from before the request rises until the acknowledge returns; the core side loads them on the voted synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.resp_err_q", "u_apb_bridge.resp_data_q"]
reason = "response held in core_clk from before the acknowledge rises until the request falls; the APB side loads it on the voted synchronized acknowledge"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan; the RTL ties scan_out low"
