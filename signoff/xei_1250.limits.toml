# Veszprem-XEI, 1.25 GHz speed grade: the specification's limits
# Same function, pins and outline as the 1.0625 GHz grade (xei.limits.toml).
# Clock uncertainty, OCV, insertion delay and skew keep their absolute values;
# each port budget keeps its share of the period (capture 40%, seed 50%,
# AXI4-Lite 45%), as the neighbours of the faster PHY scale theirs.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 2.12 # each SRAM, for static IR drop: 1.8 mW at 1.0625 GHz scaled to 1.25 GHz

[timing]
max_delay_ns = 0.800           # asynchronous reset inputs to their synchronizers

# core clock, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

# AXI4-Lite clock, core clock divided by two in the block, 625 MHz
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.028]

# scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# capture stream, west edge; the receive DSP abuts (40% of the period)
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# seed link, east edge; the cancellers are spread across the PHY (50% of the period)
[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite, north edge, on the divided clock (45% of its period)
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# other functional ports: clock phase output, scan ports held by case analysis (50%)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload: cycles per correlation pass, from the bench's FIGURE pass_cycles line
[[goal]]
figure = "bench_pass_cycles"
max = 2200

# same outline as the 1.0625 GHz grade, so that either grade drops into the PHY's floorplan
# (core 163.296 x 116.640 um, die 167.616 x 120.960 um)
[[goal]]
figure = "die_area_um2"
max = 20275
