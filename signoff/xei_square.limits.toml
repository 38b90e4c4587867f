# Veszprem-XEI, square derivative: the specification's limits
# Same function, pins, edges and clocks as the 1.0625 GHz grade (xei.limits.toml),
# in an outline as wide as it is tall.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 1.8  # each SRAM, for static IR drop

[timing]
max_delay_ns = 0.941           # asynchronous reset inputs to their synchronizers

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# AXI4-Lite clock, core clock divided by two in the block
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

# scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# capture stream, west edge; the receive DSP abuts
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

# seed link, east edge; the cancellers are spread across the PHY
[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite, north edge, on the divided clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# other functional ports: clock phase output, scan ports held by case analysis
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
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

# square outline: the die area of the 1.0625 GHz grade's outline (54% starting
# utilization) at most, width equal to the height
[[goal]]
figure = "die_area_um2"
max = 20275
