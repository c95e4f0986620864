include = "signoff/baqm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/baqm.v"
odb = "build/flow/final/baqm.odb"
gds = "build/flow/final/baqm.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into chains after placement"

# COVERAGE
[[coverage.exclude]]
module = "baqm_enqueue"
text = ["end else if (head_take & ~skid_valid)"]
reason = "ready is low only while the port register and the skid entry both hold a beat, and the skid entry drains first"

[[coverage.exclude]]
module = "baqm_ingest"
text = ["end else if (head_take & ~skid_valid)"]
reason = "ready is low only while the port register and the skid entry both hold a beat, and the skid entry drains first"

[[coverage.exclude]]
module = "baqm_regs"
text = ["end else if (!ack_seen)"]
reason = "every handshake ends with the acknowledge low, and a ring reset outlasts the acknowledge's fall through the synchronizer"

[[coverage.exclude]]
module = "baqm_reset_sync"
text = ["assign rst_n = scan_mode ? rst_in_n : ~stage_n[2];"]
reason = "scan_mode is held low in functional simulation; the bypass acts only in scan, which the scan shift simulation covers"
