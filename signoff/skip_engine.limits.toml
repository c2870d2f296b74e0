# Early-skip decision engine: the specification's limits

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; synthesis settings alone move it by half
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.3
macro_mw.fakeram7_2048x39 = 0.5

# Functional clock, 1.0667 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Clock pin
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Descriptor stream, west edge
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Source stream, west edge
[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Window fill from the reference cache, west edge
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Decisions to mode decision, east edge
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Reset and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every pin in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput, one CTU per 384 cycles including refill
[[goal]]
figure = "bench_cycles_per_ctu"
max = 384

# Outline fixed at RTL freeze: 234.468 x 180.360 um from 54% starting utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max = 42289
