include = ["signoff/ids_top.limits.toml", "signoff/ids_top.bumps.toml"]
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/ids_top/synth.v"
def = "$build/ids_top/detail_route.def"
gds = "$build/ids_top/ids_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ids_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ids_top_shift.sdc"]

# scan, swapped in after the floorplan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; in the RTL scan_mode and scan_en reach only clock gates, clock muxes, reset synchronizers and SRAM write blocks"

# the hardened lane, by its abstract until its Liberty views are written

[[macro]]
name = "ids_lane"
lef = "$build/ids_lane/ids_lane.lef"
gds = "$build/ids_lane/ids_lane.gds"
lib = { slow = "$build/ids_lane/ids_lane_ss.lib", typical = "$build/ids_lane/ids_lane_tt.lib", fast = "$build/ids_lane/ids_lane_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["sim/macros/fakeregfile_128x64.v"]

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

# clock-domain crossings (doc/specification.rst, Clocks and resets; doc/top.rst)

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_request", "u_apb.config_toggle", "u_axi.done_gray", "u_axi.return_fill_gray", "u_axi.write_drain_gray", "u_axi_error_crossing.acknowledge", "u_axi_error_crossing.request", "u_csr.bridge_acknowledge", "u_field_event_crossing.acknowledge", "u_field_event_crossing.request", "u_read_queue.read_gray", "u_read_queue.write_gray", "u_write_queue.read_gray", "u_write_queue.write_gray"]
reason = "Gray-coded FIFO pointers and counts, and request and acknowledge toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_write", "u_apb.bridge_wdata", "u_apb.bridge_lane", "u_apb.bridge_address", "u_apb.lane_enable", "u_apb.axi_attr", "u_csr.bridge_rdata", "u_read_queue.entry", "u_write_queue.entry"]
reason = "held while the synchronized toggle of their request or acknowledge, or the synchronized Gray pointer of their FIFO, enables the capture"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.hold_n", "u_core_reset.meta_n", "u_apb_partner_reset.meta", "u_fab_partner_reset.meta"]
modes = ["func"]
reason = "asserted asynchronously, released through two-stage synchronizers in clk_core, and into clk_fab and pclk as the partner clear"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.hold_n", "u_fab_reset.meta_n", "u_apb_partner_reset.meta", "u_core_partner_reset.meta"]
modes = ["func"]
reason = "asserted asynchronously, released through two-stage synchronizers in clk_fab, and into clk_core and pclk as the partner clear"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_reset.hold_n", "u_apb_reset.meta_n", "u_core_partner_reset.meta", "u_fab_partner_reset.meta"]
modes = ["func"]
reason = "asserted asynchronously, released through two-stage synchronizers in pclk, and into clk_core and clk_fab as the partner clear"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_vin*_n"]
to = ["g_lane[*].u_lane.rst_core_n", "g_lane[*].u_lane.rst_vin_n"]
modes = ["func"]
reason = "passed to each lane's pins, whose own reset synchronizers the lane's sign-off checks"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "scan inputs are held in functional mode and pass straight to the lanes' chains"

# fixed AXI attributes and port bits that the protocol lets the master ignore

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_awsize", "axi_awburst"]
reason = "every burst is INCR of full 128-bit beats (doc/interface.rst, AXI master)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axi_bresp[0]", "axi_rresp[0]", "axi_rlast"]
reason = "registers are word-aligned; bit 1 of a response tells an error from a completion, which is all the master needs; each read counts its own beats (doc/interface.rst, AXI master)"
