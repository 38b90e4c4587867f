# Veszprem-XEI, wide-word derivative: the specification's limits
# Same function, outline, pins, edges and clocks as the 1.0625 GHz grade
# (xei.limits.toml), with four 256 x 128 SRAMs in place of eight 256 x 64.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.6 # each SRAM, for static IR drop: it holds the words of
                               # two 256 x 64 SRAMs, each counted at 1.8 mW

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

# the outline of the 1.0625 GHz grade, so that the derivative takes its place in the
# PHY: die 167.616 x 120.960 um, width 1.4 times the height, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20275
