include = "signoff/ids_top.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/ids_top/synth.v"
def = "$build/ids_top/detail_route.def"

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
