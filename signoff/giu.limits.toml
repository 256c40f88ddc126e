kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 0.8

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]                 # ready crosses the die back to the estimator

[[timing.port]]
name = ["pc_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports are static in func mode but stay timed, so they keep a bound there.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# FIGURE report_cycles from the workload run, at four lanes
[[goal]]
figure = "bench_report_cycles"
max = 6000

# All 18 macros: 16 x 256x128 and 2 x 128x64 1R1W
[[goal]]
figure = "macro_area_um2"
min = 23033

# Outline at RTL freeze: the L whose core holds the frozen netlist's cells and
# the 18 macros at 52% starting utilization, 353.16 x 235.44 um bounding box
[[goal]]
figure = "die_area_um2"
max = 83150
