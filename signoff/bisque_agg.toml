include = "signoff/bisque_agg.limits.toml"
design = "design.json"
patience = 4

[vars]
window = "full"

[files]
synth = "build/bisque_agg/synth.v"
odb = "build/bisque_agg/final.odb"
gds = "build/bisque_agg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The design file allows twelve bench runs, so the directed runs below are extra benches of the same top. Coverage
# and mutants run them and fail when one fails.
[[extra_bench]]
top = "bisque_agg_tb"
files = ["tb/bisque_agg_tb.sv"]
plusargs = [
    "+test=remap",
    "+test=discard_queue",
    "+test=discard_burst",
    "+test=discard_latency",
    "+test=reset_both_first",
    "+test=pick_refill",
    "+test=verdict_reset",
    "+test=walk_single",
    "+test=room_limit",
    "+test=discard_walks",
    "+test=odd_lengths",
]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY get OKAY alike, and SEQ and NONSEQ are served alike, so only HTRANS bit 1 is read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL reserves their ports"

[power]
workload = "test=workload"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"

[[goal]]
figure = "clock_skew_ns"
max = 0.6

[[goal]]
figure = "clock_latency_ns"
max = 3.0

# PORTS THE LOCKED LIMITS DO NOT NAME
# Scan ports are timed in both modes against the shift clock's budget.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "port*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets and static test inputs: drivers only.
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_second"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.stage_first", "u_fabric_reset.stage_second"]
modes = ["func"]
reason = "the fabric reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers and reach every register directly, and the tester holds them inactive while the chains shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request", "u_csr.acknowledge"]
reason = "bridge request and acknowledge toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_ready", "u_csr.fabric_ready"]
reason = "each domain's reset status, seen by the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_address", "u_csr.request_write", "ahb_hrdata"]
to = ["u_csr.access_*", "u_csr.u_csr_regs.new_port"]
reason = "the transfer held in fabric registers is copied by the core half only after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data", "u_csr.access_refused"]
to = ["ahb_hrdata", "u_csr.u_ahb_front.response_refused"]
reason = "the read data and verdict held in core registers are copied by the fabric half only on the synchronized acknowledge toggle, and the response is decided three cycles later from the copied verdict and the synchronized core status, so a core reset that clears them during the copy ends the transfer with ERROR"
