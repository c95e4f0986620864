include = ["signoff/baqm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# A stage database can stand in for the final one while working: -D layout=build/flow/place/place.odb. A run of the
# flow in another folder gives both: -D layout=DIR/final/baqm.odb -D gds=DIR/final/baqm.gds
[vars]
layout = "build/flow/final/baqm.odb"
gds = "build/flow/final/baqm.gds"

[files]
synth = "build/flow/synth/baqm.v"
odb = "$layout"
gds = "$gds"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.xfer_ack", "u_regs.xfer_req"]
reason = "request and acknowledge of the four-phase handshake between the ring and the core registers, two flops each"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_stage2"]
to = ["u_regs.u_core_reset.u_stage*"]
reason = "the core's synchronized reset presets and clears the two ring flops at once, and they leave it on the second ring edge after it ends, so at least two ring edges see even a reset of two core cycles; only u_regs.u_core_reset_sync reads their output, which brings its assertion into the ring logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core_reset_sync.second_stage"]
to = ["u_core_regs.u_ring_reset_sync.first_stage"]
reason = "the ring side's view of the core reset, a level that rises within three ring edges of a core reset's start and falls four or five ring edges after its end; the core takes a request only after seeing it rise and fall"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_stage*", "u_regs.u_core_reset.u_stage*"]
reason = "outside reset pin, asserted at any time, synchronized in the core domain; in scan_mode the bypass also takes it to the preset and clear of the ring's copy of the core reset"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.u_stage*"]
reason = "outside reset pin, asserted at any time, synchronized in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_write", "u_regs.xfer_wdata", "u_regs.xfer_address"]
to = ["u_core_regs.access_write", "u_core_regs.access_wdata", "u_core_regs.access_address"]
reason = "command held stable by the ring side from request until acknowledge; the core captures it after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.xfer_rdata", "u_core_regs.xfer_status"]
to = ["u_regs.answer_rdata", "u_regs.answer_status"]
reason = "answer held stable by the core side until the request falls; the ring captures it after the acknowledge synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "agg_data[41]", "agg_data[42]", "agg_data[43]", "agg_data[44]", "agg_data[45]", "agg_data[46]", "agg_data[47]",
  "agg_data[48]", "agg_data[49]", "agg_data[50]", "agg_data[51]", "agg_data[52]", "agg_data[53]", "agg_data[54]",
  "agg_data[55]", "agg_data[56]", "agg_data[57]", "agg_data[58]", "agg_data[59]", "agg_data[60]", "agg_data[61]",
  "agg_data[62]", "agg_data[63]"
]
reason = "the offer's bits 63 to 41 are zero by the interface specification"

[[allow]]
what = "unread_input"
names = [
  "enq_data[33]", "enq_data[34]", "enq_data[35]", "enq_data[36]", "enq_data[37]", "enq_data[38]", "enq_data[39]",
  "enq_data[40]", "enq_data[41]", "enq_data[42]", "enq_data[43]", "enq_data[44]", "enq_data[45]", "enq_data[46]",
  "enq_data[47]", "enq_data[48]", "enq_data[49]", "enq_data[50]", "enq_data[51]", "enq_data[52]", "enq_data[53]",
  "enq_data[54]", "enq_data[55]", "enq_data[56]", "enq_data[57]", "enq_data[58]", "enq_data[59]", "enq_data[60]",
  "enq_data[61]", "enq_data[62]", "enq_data[63]"
]
reason = "the enqueue beat's bits 63 to 33 are reserved and ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["agg_sent_data[27]", "agg_sent_data[28]", "agg_sent_data[29]", "agg_sent_data[30]", "agg_sent_data[31]"]
reason = "the sent report's bits 31 to 27 are zero by the interface specification and not read"

# SYNTHESIS
[[retimed]]
registers = ["u_walk.g_rotate.first_group"]
reason = "synthesis removes the bits of this register that are never read (the top lane of the first group, which no rotation by one to seven lanes selects)"
