include = "signoff/cdlr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cdlr/synth/cdlr.v"
odb = "build/cdlr/final/cdlr.odb"
gds = "build/cdlr/final/cdlr.gds"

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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by two-flop synchronizers in the domains that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift the reset synchronizer flops are chain members and the tester holds both reset pins inactive"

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
