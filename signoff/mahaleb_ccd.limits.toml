kind = "block"
kit = "asap7"
cells = 152000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["s_new_*", "s_ref_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["m_coh_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeregfile_128x64 = 1.5 }

[[goal]]
figure = "bench_tile_cycles"
max = 1100

[[goal]]
figure = "bench_window_latency_cycles"
max = 22

[[goal]]
figure = "bench_read_latency_cycles"
max = 1

[[goal]]
figure = "die_area_um2"
max = 51060
