include = "signoff/bisque_agg_eco1.limits.toml"
design = "build/eco1/src/design.json"
patience = 4

[vars]
window = "full"

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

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

# The design file allows twelve bench runs, all of them release 1.1's, so the directed run of the VC remap is an
# extra bench of the same top. Coverage and mutants run it and fail when it fails.
[[extra_bench]]
top = "bisque_agg_tb"
files = ["build/eco1/src/tb/bisque_agg_tb.sv"]
plusargs = ["+test=remap"]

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

# FROZEN RELEASE 1.1
# The ECO starts from release 1.1's final database. Cells of that database keep their places, and the clock tree
# keeps its cells and places; its sinks gain only the new registers.
[frozen]
start = "build/bisque_agg/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# BEGIN FROZEN EXCEPTIONS (written by eco/frozen_except.py from the patch record)
except = [
    # 54 registers that the VC remap adds
    "g_port[0].u_port.stream_out_vc[0]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[10]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[11]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[12]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[13]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[14]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[15]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[16]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[17]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[18]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[19]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[1]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[20]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[21]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[22]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[23]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[24]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[25]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[26]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[27]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[28]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[29]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[2]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[30]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[31]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[3]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[4]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[5]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[6]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[7]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[8]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_out_vc[9]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[0]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[10]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[11]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[12]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[13]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[14]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[15]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[1]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[2]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[3]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[4]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[5]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[6]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[7]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[8]$_DFFE_PN0P_",
    "g_port[0].u_port.stream_remap[9]$_DFFE_PN0P_",
    "u_csr.u_csr_regs.stream_read[12]$_DFFE_PN0P_",
    "u_csr.u_csr_regs.stream_read[13]$_DFFE_PN0P_",
    "u_csr.u_csr_regs.stream_read[14]$_DFFE_PN0P_",
    "u_csr.u_csr_regs.target_vc_map[0]$_DFF_PN0_",
    "u_csr.u_csr_regs.target_vc_map[1]$_DFF_PN0_",
    "u_csr.u_csr_regs.target_vc_map[2]$_DFF_PN0_",
    # 5 clock leaf buffers added for new registers far from every leaf with room
    "eco1_clkleaf_1899",
    "eco1_clkleaf_1900",
    "eco1_clkleaf_1901",
    "eco1_clkleaf_1902",
    "eco1_clkleaf_1903",
    # 132 gates and buffers of release 1.1 in front of the changed registers, removed
    "_219263_",
    "_243021_",
    "_251315_",
    "_251317_",
    "_251319_",
    "_251322_",
    "_251325_",
    "_251328_",
    "_251331_",
    "_251333_",
    "_251398_",
    "_251400_",
    "_251402_",
    "_251404_",
    "_251405_",
    "_251865_",
    "_254362_",
    "_260281_",
    "_260283_",
    "_260285_",
    "_260289_",
    "_260293_",
    "_260295_",
    "_260299_",
    "_260303_",
    "_260305_",
    "_260306_",
    "_260310_",
    "_260312_",
    "_260314_",
    "_260320_",
    "_260322_",
    "_260324_",
    "_260326_",
    "_260328_",
    "_260332_",
    "_260334_",
    "_260336_",
    "_260337_",
    "_260340_",
    "_260342_",
    "_260344_",
    "_260346_",
    "_260348_",
    "_260350_",
    "_260352_",
    "_260355_",
    "_260356_",
    "_260357_",
    "_260359_",
    "_260361_",
    "_260365_",
    "_260367_",
    "_260369_",
    "_260371_",
    "_260372_",
    "_260373_",
    "_260377_",
    "_260379_",
    "_260381_",
    "_260383_",
    "_260384_",
    "_260385_",
    "_260387_",
    "_260388_",
    "_260390_",
    "_260391_",
    "_260393_",
    "_260394_",
    "_260396_",
    "_260400_",
    "_260403_",
    "_260404_",
    "_260407_",
    "_260409_",
    "_260411_",
    "_260412_",
    "_260415_",
    "_260417_",
    "_260420_",
    "_260422_",
    "_260424_",
    "_260426_",
    "_260427_",
    "_260429_",
    "_260431_",
    "_260433_",
    "_260435_",
    "_260437_",
    "_260439_",
    "_260441_",
    "_260443_",
    "_260445_",
    "_260447_",
    "_260449_",
    "_260451_",
    "_260453_",
    "_260455_",
    "_260456_",
    "_260457_",
    "_260458_",
    "_260459_",
    "_260460_",
    "_260461_",
    "_260462_",
    "_260464_",
    "_260467_",
    "_260470_",
    "_260472_",
    "_260474_",
    "_260477_",
    "_260479_",
    "_260481_",
    "_260483_",
    "_260484_",
    "_260486_",
    "_260489_",
    "_260491_",
    "_260492_",
    "_260494_",
    "wire3503",
    "wire3504",
    "wire3505",
    "wire3515",
    "wire3523",
    "wire3524",
    "wire3525",
    "wire3526",
    "wire4023",
    "wire4646",
    "wire4647",
    "wire5897",
]
# END FROZEN EXCEPTIONS
reason = "release 1.2 adds a virtual-channel remap to release 1.1 as a functional ECO"

# The patch's size from its synthesis (eco/estimate.py): 741 cells added (687 gates and 54 registers), 120
# removed, 1,284 nets. Each bound is about twice that.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1480

[[goal]]
figure = "cells_removed"
max = 240

[[goal]]
figure = "nets_rerouted"
max = 2570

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
to = ["ahb_hrdata", "ahb_hreadyout", "ahb_hresp", "u_csr.u_ahb_front.*"]
reason = "the response held in core registers is taken by the fabric half only after the synchronized acknowledge toggle"
