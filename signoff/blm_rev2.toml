include = ["signoff/blm.limits.toml", "signoff/power_sources.toml"]
name = "blm-rev2"
design = "$build/rev2/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/rev2/synth/blm.v"
def = "$build/rev2/layout/final.def"
gds = "$build/rev2/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blm_shift.sdc"]

# full-load window of the workload run; the supplies are fed at the bumps that the outline's
# script writes into signoff/power_sources.toml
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

# release 1.3 is made on 1.2's finished layout
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 2 is a metal-only change on release 1.2: spare gates already placed make first_of_tile and the new ID, wired on M1 to M4, so cells, clock tree, pins and everything from V4 up stay as 1.2 left them"
