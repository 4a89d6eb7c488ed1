# the settings that both speed grades share: files, power window, macros, inserted scan,
# allowed constants and crossings; each configuration adds its limits, bumps, design file, build
# folder and modes

[vars]
stage = "final"

[files]
synth = "$build/synth/blm.v"
def = "$build/layout/$stage.def"
gds = "$build/layout/final.gds"

# full-load window of the workload run; the supplies are fed at the bumps that the outline's
# script writes for each design (signoff/power_sources.toml, signoff/power_sources_t32.toml)
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "constant_output"
names = ["axi_arsize*", "axi_arburst*", "axi_arcache*", "axi_arprot*"]
reason = "AXI attributes that the block never varies: 16-byte beats, INCR bursts, one cache and protection class"

[[allow]]
what = "unread_input"
names = ["job_data[127]"]
reason = "reserved bit of the tile job, which the interface says is ignored"

# crossings between clk_core and clk_ring
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.stage1_n", "u_reset_core.stage2_n", "u_reset_core_in_ring.stage1_n", "u_reset_core_in_ring.stage2_n", "u_ring.u_sync_core_reset.stage1"]
reason = "the core reset, asynchronous at the pin, reaches only the two-stage synchronizers of each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_reset_ring.stage1_n", "u_reset_ring_in_core.stage1_n", "u_reset_ring_in_core.stage2_n", "u_control.u_sync_ring_reset.stage1"]
reason = "the ring reset reaches only the two-stage synchronizers of each domain; the ring's own asserts synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.config_ack", "u_control.status_req", "u_ring.config_req", "u_ring.u_sync_status_req.stage2"]
reason = "four-phase request and acknowledge of the configuration and status copies, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_holding"]
to = ["u_control.config_core"]
reason = "the holding register changes only at a commit, while no copy request is up; the core loads it only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.status_holding"]
to = ["u_ring.status_copy"]
reason = "the core reloads the holding register only after the acknowledge has fallen; the ring copies it only while its synchronized request is high"
