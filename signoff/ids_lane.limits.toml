# Cuneo-IDS lane (ids_lane), one hardened partition placed eight times.
# Limits from the specification; port budgets of the partition are derived by
# the implementation from the top's and stand in its own configuration.
kind = "block"
kit = "asap7"
cells = 200000                 # twice the lane size at first synthesis (about 100,000 cells at P = 4)

[limits]
ir_drop_pct = 0.5              # the lane's share of 3% per rail; the top holds 2.5%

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
period_ns = 13.468             # 74.25 MHz, the faster of 74.25 and 74.176
uncertainty_ns = [0.008, 0.404]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on one test clock
uncertainty_ns = [0.008, 0.300]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]               # each SRAM taken at 2 mW
fakeram7_128x64 = 2.0
fakeram_256x64 = 2.0
fakeram7_64x28 = 2.0
fakeregfile_64x64 = 2.0

[[goal]]
figure = "bench_max_search_cycles"   # FIGURE search_cycles: longest block search, in clk_core cycles
max = 560

[[goal]]
figure = "die_area_um2"        # outline at 64% utilization of the routed lane's cells and macros (about 24,700 um2), one point allowed
max = 40000
