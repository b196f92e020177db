include = ["signoff/cde_slice3.limits.toml", "signoff/cde_slice3_feed_points.toml"]
name = "cde_slice3_final"
design = "build/cde_slice3_final/source/design.json"
patience = 3

[files]
synth = "build/cde_slice3_final/synth.v"
def = "build/cde_slice3_final/8_final.def"
gds = "build/cde_slice3_final/cde_slice3.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cde_slice3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cde_slice3_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lib = "build/cde_slice3_final/views/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/cde_slice3_final/views/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = "build/cde_slice3_final/views/fakeregfile_32x46.lib"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
lib = "build/cde_slice3_final/views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/cde_slice3_final/views/fakeram7_256x32.lib"
model = ["tb/models/fakeram7_256x32.v"]

# POWER
# The workload run prints its steady window, so power is taken over whole frames at full rate.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after the first global placement and again by clock branch after the clock tree"

# FROZEN OUTLINE AND PINS
# The final revision is laid out in the three-engine slice's outline with its pins; the two routed DEFs are compared.
[frozen]
start = "build/cde_slice3/8_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the final revision must keep the outline and pin placement of the three-engine slice that it replaces"

# FAULTS
[[fault]]
patch = "tests/faults/slice3_final_stop_with_blocks_in_flight.patch"
fails = "bench"

# At three engines the output unit reads engine 2's block up to 288 beats after its last FIFO write, so a count
# that falls at the write lets the engine stop with words still to read, and the workload run loses them.
[[fault]]
patch = "tests/faults/slice3_final_retire_at_fifo_write.patch"
fails = "bench"

# The turn from engine 1 to engine 2 exists only at three engines.
[[fault]]
patch = "tests/faults/slice3_final_side_word_at_turn_to_engine2.patch"
fails = "bench"

# STRUCTURE
# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.capture"]
reason = "asynchronous core reset, synchronized by cde_reset_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.capture", "u_register_reset.settled"]
reason = "asynchronous register-port reset into cde_reset_sync, whose two flops it also clears at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_host.request", "u_regport.u_core.core_ack", "u_regport.u_core.core_busy"]
reason = "four-phase handshake levels of the register port, two stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_host.held_addr", "u_regport.u_host.held_write", "u_regport.u_host.held_wdata", "u_regport.u_host.held_staging"]
reason = "request fields held on the reg_clk side from the request's rise until the acknowledge returns; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_core.core_rdata"]
reason = "read word held on the clk side until the request falls; the host loads it on the synchronized acknowledge"
