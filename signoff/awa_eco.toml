include = "signoff/awa.limits.toml"
name = "awa_eco"
design = "design.json"
patience = 3

[files]
synth = "build/synth/awa.v"
def = "build/eco/awa_eco.def"
gds = "build/eco/awa_eco.gds"

# The kit update raises wire capacitance 12% on M1 to M3 and 8% on M4 to M7. The ECO's setup writes
# these rules from the kit's own at build time.
[[corner]]
name = "SS"
rcx = "build/eco/kit_update.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit_update.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit_update.rules"

# cell area at most 4% over the frozen design's 14,322.7 um2 (route 16: the lane issue of 4d782fd, the clock slew repair)
[[goal]]
figure = "eco_cell_area_ratio"
value = "cell_area_um2 / 14322.7"
max = 1.04

# Banned cells are swapped or remapped, so logic, placement and the netlist change, while the clock
# tree stays as it was frozen. make eco-check finds the macros at their frozen places.
[frozen]
start = "build/flow/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# scan pins are held by case analysis in func; their budget there is the host ports'
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# unread inputs
[[allow]]
what = "unread_input"
names = [
  "haddr[0]", "haddr[1]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]",
  "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]",
  "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]",
  "haddr[30]", "haddr[31]",
]
reason = "the slave decodes haddr[7:2] alone, ignores haddr[31:8] above its own 256-byte region, and serves only 32-bit accesses (hsize = 2), so the byte-lane bits haddr[1:0] select nothing"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hburst", "hprot"]
reason = "the slave takes every beat of a burst as a separate access and does not check protection, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = [
  "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
  "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
  "hwdata[30]", "hwdata[31]",
]
reason = "no writable register field lies above bit 15 (CTRL uses bits 0, 1, 4 and 5, RETRY bits 15:0, and a write to ERROR_A or ERROR_B clears it whatever its data)"

[[allow]]
what = "unread_input"
names = [
  "pa_cmd_data[2]", "pa_cmd_data[3]", "pa_cmd_data[4]", "pa_cmd_data[5]", "pa_cmd_data[6]", "pa_cmd_data[7]",
  "pa_cmd_data[60]", "pa_cmd_data[61]", "pa_cmd_data[62]", "pa_cmd_data[63]", "pa_cmd_data[85]",
  "pa_cmd_data[86]", "pa_cmd_data[87]", "pa_cmd_data[88]", "pa_cmd_data[89]", "pa_cmd_data[90]",
  "pa_cmd_data[91]", "pa_cmd_data[92]", "pa_cmd_data[93]", "pa_cmd_data[94]", "pa_cmd_data[95]",
  "pb_cmd_data[2]", "pb_cmd_data[3]", "pb_cmd_data[4]", "pb_cmd_data[5]", "pb_cmd_data[6]", "pb_cmd_data[7]",
  "pb_cmd_data[60]", "pb_cmd_data[61]", "pb_cmd_data[62]", "pb_cmd_data[63]", "pb_cmd_data[85]",
  "pb_cmd_data[86]", "pb_cmd_data[87]", "pb_cmd_data[88]", "pb_cmd_data[89]", "pb_cmd_data[90]",
  "pb_cmd_data[91]", "pb_cmd_data[92]", "pb_cmd_data[93]", "pb_cmd_data[94]", "pb_cmd_data[95]",
]
reason = "bits 7:2, 63:60 and 95:85 of a command are reserved and ignored"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage1"]
modes = ["func"]
reason = "core reset, synchronized into clk by awa_reset_sync on assertion and release, and carried into hclk as the synchronized core reset"

[[crossing]]
scheme = "reset"
from = ["rst_pa_n", "rst_pb_n"]
to = ["u_rst_pa.stage1", "u_rst_pb.stage1"]
modes = ["func"]
reason = "port resets, each synchronized into clk by awa_reset_sync on assertion and release"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_rst_ahb.stage1", "u_csr.u_rst_ahb.stage1"]
modes = ["func"]
reason = "AHB-Lite reset, synchronized by awa_reset_sync in hclk for the slave and in clk for the core half of the register crossing"

# register crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xreq", "u_csr.xack"]
to = ["u_csr.u_sync_req.stage1", "u_ahb.u_sync_ack.stage1"]
reason = "four-phase request and acknowledge of the register crossing, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.stage3", "u_init.busy"]
to = ["u_ahb.u_sync_reset.stage1", "u_ahb.u_sync_busy.stage1"]
reason = "core reset and initialization levels, synchronized into hclk, where the slave answers ERROR while the core is down and the core reset also holds its half of the register crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xaddr", "u_ahb.xwrite", "u_ahb.xwdata"]
reason = "access held stable by the slave from the rise of xreq until the acknowledge returns, and used by the core half only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.xrdata", "u_csr.xerr"]
reason = "reply held stable by the core half from the rise of xack until the request falls, and taken by the slave only with its synchronized acknowledge"

# test pins
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test_mode is 1 in every test mode and 0 in functional mode, and scan_en changes only in test mode, so neither changes while the functional clocks run"
