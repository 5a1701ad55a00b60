# Cuneo-IDS top (ids_top): AXI master, arbiter, return routing, APB registers,
# and the eight ids_lane partitions.
kind = "block"
kit = "asap7"
cells = 56000                  # twice the top estimate of 28,000, lanes not counted

[limits]
ir_drop_pct = 2.5              # the top's share of 3% per rail; each lane holds 0.5%

[timing]
max_delay_ns = 0.6734          # crossings and asynchronous inputs: one clk_core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.6734             # 1.485 GHz
uncertainty_ns = [0.008, 0.0202]

[[timing.clock]]
name = ["vin*"]
modes = ["func"]
period_ns = 13.468             # vin0 to vin7, 74.25 MHz, the faster of 74.25 and 74.176
uncertainty_ns = [0.008, 0.404]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on one test clock
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["vin*_data*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]                   # in shift every port is timed against the test clock
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]               # each SRAM taken at 2 mW
fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_max_search_cycles"   # FIGURE search_cycles: longest block search of any lane, in clk_core cycles
max = 560

[[goal]]
figure = "die_area_um2"        # outline at 62% utilization: eight lanes of at most 40,000 um2, the strip's cells and buffer macros
max = 540000
