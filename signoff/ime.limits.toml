# Engine top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# South edge: request, response and metadata links
[[timing.port]]
name = ["req_*", "rsp_*", "meta_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# North edge: error interrupt to the RAS unit
[[timing.port]]
name = ["irq_*"]
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 4.0

# West edge in both modes, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_line"
max = 14.0

[[goal]]
figure = "bench_pad_latency_cycles"
max = 30.0

# Outline at RTL freeze: 378.864 x 192.240 um, sized for 54% utilisation measured flat
[[goal]]
figure = "die_area_um2"
max = 72833.0
