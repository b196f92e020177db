include = ["signoff/cde_slice3.limits.toml", "signoff/cde_slice3_feed_points.toml"]
name = "cde_slice3_metal"
design = "build/cde_slice3_metal/source/design.json"
patience = 3

[files]
synth = "build/cde_slice3_metal/synth.v"
def = "build/cde_slice3_metal/8_final.def"
gds = "build/cde_slice3_metal/cde_slice3.gds"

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
lib = "build/cde_slice3_metal/views/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/cde_slice3_metal/views/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = "build/cde_slice3_metal/views/fakeregfile_32x46.lib"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
lib = "build/cde_slice3_metal/views/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/cde_slice3_metal/views/fakeram7_256x32.lib"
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
# The metal revision is laid out in the three-engine slice's outline with its pins; the two routed DEFs are compared.
[frozen]
start = "build/cde_slice3/8_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the metal revision must keep the outline and pin placement of the three-engine slice and its final revision"

# FAULTS
# A take gated by the enable leaves a stale estimate in the engine's two-slot queue when the engine skips an odd
# number of takes, which an off window of one block or one frame gives.
[[fault]]
patch = "tests/faults/slice3_metal_take_gated.patch"
fails = "bench"

# The enable applied to each beat splits a block's pair when a write lands between its load and its beat 1.
[[fault]]
patch = "tests/faults/slice3_metal_enable_per_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slice3_metal_sideband_reset_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slice3_metal_id_without_revision.patch"
fails = "bench"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the tree stage puts where a scan chain steps to a clock branch arriving later than the step's hold margin; they open on the launching clock's low phase"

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
