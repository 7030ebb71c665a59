kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["in_valid", "in_data"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["rsp_valid", "rsp_data"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["rsp_ready"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["wb_valid", "wb_data", "wb_mask", "wb_addr", "wb_op"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["wb_credit"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 4.0

# Outline at RTL freeze: the partitions at 52% utilization with 12 um channels give 368.32 x 190.62 um
[[goal]]
figure = "die_area_um2"
max = 70900

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2
