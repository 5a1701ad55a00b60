include = "signoff/ids_lane.limits.toml"
design = "designs/ids_lane.json"

[vars]
build = "build"

[files]
synth = "$build/ids_lane/synth.v"
def = "$build/ids_lane/detail_route.def"
gds = "$build/ids_lane/ids_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/ids_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ids_lane_shift.sdc"]

# scan, swapped in after the floorplan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; in the RTL scan_mode and scan_en reach only clock gates, clock muxes, reset synchronizers and SRAM write blocks"

# port budgets of the partition, derived from the top's and not locked

[[timing.port]]
name = ["mreq_*", "mret_*", "mwr_*", "mdone_valid", "mflush", "csr_*"]
modes = ["func"]
input_ns = [0.0, 0.2694]
output_ns = [0.0, 0.2694]

[[timing.port]]
name = ["mreq_*", "mret_*", "mwr_*", "mdone_valid", "mflush", "csr_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2694]
output_ns = [0.0, 0.2694]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["vin_data*"]
modes = ["func"]
input_ns = [0.0, 6.05]

[[timing.port]]
name = ["vin_data*"]
modes = ["shift"]
input_ns = [0.0, 5.05]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["sim/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["sim/macros/fakeregfile_64x64.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, one at each change of clock domain in a chain, transparent while the launching clock is low"

# clock-domain crossings (doc/specification.rst, Clocks and resets)

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray", "u_input_fifo.write_gray", "u_regs.enable"]
reason = "the input FIFO's pointers cross between vin and clk_core in Gray code through two-stage synchronizers; the enable bit of the control register reaches the vin domain through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_vin_n"]
to = ["u_vin_reset.hold_n", "u_vin_reset.meta_n", "u_vin_reset_core.hold_n", "u_vin_reset_core.meta_n"]
modes = ["func"]
reason = "rst_vin_n is asserted asynchronously and released through a two-stage reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.hold_n", "u_core_reset.meta_n", "u_core_reset_vin.hold_n", "u_core_reset_vin.meta_n"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released through a two-stage reset synchronizer in each domain"
