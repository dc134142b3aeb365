include = "signoff/cdlr.limits.toml"
design = "design.json"
patience = 3

# The final database's folder; -D final=FOLDER points a check at another one
[vars]
final = "build/cdlr/final"

[files]
synth = "build/cdlr/synth/cdlr.v"
odb = "$final/cdlr.odb"
gds = "$final/cdlr.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cdlr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdlr_shift.sdc"]

# MACROS
# The kit ships no model of fakeram7_128x64, and the project's models of the
# other two replace the kit's, which ORs writes.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by location after placement; the RTL ties scan_out low"

# SCAN PORTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in shift only. They carry no data
# while scan_en is 0, but the functional SDC still times them so that no port
# or endpoint is unconstrained, with the share of the period that shift gives
# them (4 ns of 10, 40%).
[[timing.port]]
name = ["scan_in[14]", "scan_in[15]", "scan_out[14]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
# The low address bits and the high burst-length bits are registers without
# reset that load zero, which synthesis keeps since 8273b44, so they are not
# constant in the netlist and are not listed.
names = ["axi_awcache", "axi_awprot"]
reason = "the write master carries the fixed cache and protection attributes of AXI4"

[[allow]]
what = "unread_input"
names = ["lnk_data[120]", "lnk_data[121]", "lnk_data[122]", "lnk_data[123]",
  "lnk_data[124]", "lnk_data[125]", "lnk_data[126]", "lnk_data[127]",
  "lnk_data[128]", "lnk_data[129]", "lnk_data[130]", "lnk_data[131]",
  "lnk_data[132]", "lnk_data[133]", "lnk_data[134]", "lnk_data[135]",
  "lnk_data[136]", "lnk_data[137]", "lnk_data[138]", "lnk_data[139]",
  "lnk_data[140]", "lnk_data[141]", "lnk_data[142]", "lnk_data[143]",
  "lnk_data[144]", "lnk_data[145]", "lnk_data[146]", "lnk_data[147]",
  "lnk_data[148]", "lnk_data[149]", "lnk_data[150]", "lnk_data[151]",
  "lnk_data[152]", "lnk_data[153]", "lnk_data[154]", "lnk_data[155]",
  "lnk_data[156]", "lnk_data[157]", "lnk_data[158]", "lnk_data[159]",
  "lnk_data[168]", "lnk_data[169]", "lnk_data[170]", "lnk_data[171]",
  "lnk_data[172]", "lnk_data[173]", "lnk_data[174]"]
reason = "payload bits above sample 11 and the reserved header bits 14:8 of a link flit are ignored, as the link's flit format states"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by two-flop synchronizers in the domains that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_req*", "u_cdc.arm_req*", "u_cdc.status_req*", "u_cdc.status_ack*", "u_rst.u_apb_sync.u_sync.sync_stage2*"]
reason = "request and acknowledge toggles of the commit and status handshakes, and the APB reset state seen by the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.buffer_ctx*", "u_cdc.buffer_stream*"]
reason = "commit buffer held stable from the request toggle until its acknowledge; the core loads it behind a clock gate enabled from the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_word*"]
reason = "status word held stable from the status toggle until its acknowledge; the APB side loads it only when the synchronized toggle differs from its acknowledge"

# Outline of the RTL with the port mends (86724af): 827 rows of core, die 364.176 x 227.610 um.
[[goal]]
figure = "die_area_um2"
max = 82891
