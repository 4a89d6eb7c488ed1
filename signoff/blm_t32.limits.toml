kind = "block"
kit = "asap7"

# derivative with 32 vertex-cache tags, at 850 MHz

# planned size ceiling: twice the planned 52,900 cells (the 50,000-cell estimate and 2,900 for the second 16 tags)
cells = 106000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram_256x128 = 3.0

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# functional interfaces
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# clock, reset and test ports in functional operation
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# scan ports are static in functional operation; their chain ends keep the test budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_peak_prims_per_kcycle"
min = 1000

# die ceiling until the derivative's outline is frozen: 1.25:1 at 52% starting utilization
# for 10,200 um2 of cells after the scan swap and 13,483 um2 of macros, 2.16 um margin a side
[[goal]]
figure = "die_area_um2"
max = 47420

# standard-cell power at full load (TT, workload run, extracted), the 16-tag block's goal at 850 MHz;
# the SRAM share rests on stated power and is left out
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 24.8
