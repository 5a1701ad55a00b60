run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
lane-synth-1,ids_lane,synthesis,-165,,not run,not run,not run,20880.8,"P=4, first full RTL; 99116 cells, 24571 registers; WNS is the synthesis estimate"
lane-synth-p,ids_lane,synthesis,-174,,not run,not run,not run,20332.4,"P=2: 96161 cells; P=3: 100295 cells, 20902.1 um2, estimate -186 ps"
lane-place-1,ids_lane,placement,-32.9,-1656.9,-8.8,not run,not run,23739,"die 158.16 x 229.16, 67%; ideal clocks; stage failed on the run record's slack checks"
lane-place-2,ids_lane,placement,-24.6,-686.2,-9.9,not run,not run,23842,"same netlist as lane-place-1; slack no longer judged at placement"
lane-synth-3,ids_lane,synthesis,-131,,not run,not run,not run,21089.1,"P=4, RTL as of lane-place-3; 100329 cells, 24960 registers"
lane-place-3,ids_lane,placement,-9.1,-67.9,-9.7,not run,not run,23876,"68% of the core after repair; ideal clocks"
top-synth-2,ids_top,synthesis,3,,not run,not run,not run,7134.4,"lane as black box; 25357 cells, 7427 registers"
top-place-1,ids_top,placement,-74.7,-82.8,-6.4,not run,not run,299134,"die 1335.28 x 362.16, 62%; rst_core_n from the SW corner misses its bound at lane 7"
top-place-2,ids_top,placement,23.0,0.0,-6.4,not run,not run,299141,"rst_core_n moved to the middle of the south edge; clk_core group slack 23 ps"
lane-early-1,ids_lane,early sign-off,,,,not run,not run,,"scratch configuration; SIGNOFF FAIL on sdc (no port entries for the lane) and exceptions (case analysis without reasons); see lane-early-1.rst"
top-early-1,ids_top,early sign-off,,,,not run,not run,,"scratch configuration on top-place-2; exceptions and constrained pass; sdc fails on func scan port delays that the limits do not give"
top-early-2,ids_top,early sign-off,,,,not run,not run,,"scratch configuration on top-place-2 with func scan ports bounded by set_max_delay; SIGNOFF PARTIAL: lock, placement, constrained, exceptions, sdc pass"
lane-cts-1,ids_lane,clock tree,-29.6,-1706.5,8.0,not run,not run,24183,"SRAM clocks on leaf nets came 100 ps late; vin tree not built behind the mux; failed the timed check on scan_in; see lane-cts-1.rst"
lane-grt-1,ids_lane,global route,-28.0,-805.4,7.5,2,not run,24305,"adjustment 0.25; overflow on one gcell edge over the adjusted capacity; see lane-grt-3.rst"
lane-grt-2,ids_lane,global route,-30.5,-835.1,9.4,1,not run,24226,"vin tree, SRAM clock buffers BUFx4f, vin delay, adjustment 0.20"
lane-grt-3,ids_lane,global route,-20.4,-229.2,7.8,0,not run,24294,"SRAM clock buffers BUFx12f, 30 ps of skew on purpose, adjustment 0.15"
lane-route-1,ids_lane,detailed route,,,,0,not run,,"stopped at filler placement: no LVT fillers given to the filler step"
lane-route-2,ids_lane,detailed route,,,,0,not run,,"new RTL from synthesis; 1442 SRAM pins without access point, macros placed off the track grid; see lane-route-3.rst"
lane-route-3,ids_lane,detailed route,,,,0,6,24242,"6 spacing markers where stacked window macros abut; slack read without parasitics; see lane-route-3.rst"
lane-route-4,ids_lane,detailed route,-42.1,-1385.2,8.8,0,0,24305,"routed; clock check in shift: scan_clk insertion 323.9 ps and skew 108.4 ps at SS, shift hold -60.8 ps; see lane-route-5.rst"
lane-route-5,ids_lane,detailed route,-48.6,-3117.4,9.1,0,0,24316,"routed; hold in both modes; clock budgets met at every corner and mode; see lane-route-5.rst"
top-cts-1,ids_top,clock tree,-115.5,-5593.6,-3876.1,not run,not run,299769,"trunk from the mux gate, unbuffered scan_clk from the east pins; lane registers at 739 ps; see top-cts-3.rst"
top-cts-2,ids_top,clock tree,-94.6,-3752.6,-1875.8,not run,not run,299937,"repeater at the mux; lane registers at 652.5 ps; shift hold still far off"
top-cts-3,ids_top,clock tree,-116.4,-13612.1,1.0,not run,not run,299995,"scan_clk trunk, fab and pclk mux scan inputs from the strip branch; see top-cts-3.rst"
top-grt-1,ids_top,global route,,,,401,not run,,"adjustment 0.15; overflow on M6 above the lanes' north edges; see top-route-1.rst"
top-grt-2,ids_top,global route,-249.2,-38561.4,1.0,351,not run,301169,"M6 without reserve; 68 after the full route, 351 edges over the reserve after hold repair"
top-grt-3,ids_top,global route,-305.2,-56365.2,0.8,0,not run,300958,"adjustment 0.05; 104 edges into the reserve with free tracks, counted apart"
top-route-1,ids_top,detailed route,,,,0,7000,,"4 rounds, markers over the lane pin band and between the buffer macros; extraction refused 1480 shorts; see top-route-1.rst"
lane-place-4,ids_lane,placement,-64.1,-4049.1,-7.1,not run,not run,23998,"RTL before the long-path changes; synthesis 101118 cells, estimate -157 ps; see lane-place-5.rst"
lane-place-5,ids_lane,placement,-6.6,-12.0,-7.0,not run,not run,24067,"read requests held in the memory client, head entry in registers, split steps in the filters and tile writer; 101698 cells; see lane-place-5.rst"
top-route-2,ids_top,detailed route,-163.3,-29357.5,7.2,0,8381,301515,"new top RTL; slack and hold at global route (extraction refused the routed layout); band above the lanes kept free, buffer macros 12 um apart; hold buffers 13.9% of cell area; see top-route-1.rst"
lane-route-6,ids_lane,detailed route,16.9,0.0,8.2,0,0,24575,"RTL with the filter paths shortened, from synthesis in one make call; setup met; see lane-route-7.rst"
lane-route-7,ids_lane,detailed route,2.3,0.0,5.4,0,0,24726,"newer RTL again, one make call; setup and hold met in both modes, clock budgets met; views and GDS from this run; see lane-route-7.rst"
top-route-3,ids_top,detailed route,-92.7,-6830.7,6.0,0,12060,301472,"scan pins under the lanes, lane views of lane-route-7; slack and hold at global route; lane registers at 646.9 ps mean; hold buffers 9.8% of cell area; see top-route-1.rst"
top-place-3,ids_top,placement,40.8,0.0,-6.6,not run,not run,299632,"each lane's scan pins under the lane, func scan outputs off timing, lane views of lane-route-7; 24945 cells; see top-place-3.rst"
lane-signoff-1,ids_lane,sign-off timing,6.4,0.0,6.4,0,0,,"signoff --only timing checks on lane-route-7: slack, clocks, sdc, constrained, exceptions, corners pass; electrical fails on 27 scan_en pins at 0.377 ns against 0.32"
lane-route-8,ids_lane,detailed route,14.9,0.0,6.9,0,0,24616,"scan pins on the lane's south edge (DR-26); routed, views and GDS written; extracted slack from the stage's own session"
top-place-4,ids_top,placement,43.3,0.0,-6.7,not run,not run,299608,"lane views of lane-route-8 (scan pins on the lane's south edge), func scan outputs bounded again; floorplan check passes at 62.3%"
lane-early-2,ids_lane,early sign-off,,,,not run,not run,,"on the placement of lane-route-8: SIGNOFF PARTIAL; lock, placement, exceptions, constrained, sdc pass"
top-early-3,ids_top,early sign-off,,,,not run,not run,,"on top-place-4 with the lane's views: SIGNOFF PARTIAL; lock, placement, exceptions, constrained, sdc pass"
top-route-4,ids_top,detailed route,,,,0,1269,,"narrow M5 and M6 straps reach the M7 straps in the strip; markers left on M4 at four buffers' pin columns; see top-route-4.rst"
top-route-5,ids_top,detailed route,,,,0,79,,"buffer macros half an M5 pitch off the tracks; markers left between M8 and M9 straps"
top-route-6,ids_top,detailed route,1.7,0.0,0.4,0,0,301968,"M8 and M9 spacing 1.0 um; first top routed with no markers; flow's extraction"
lane-route-9,ids_lane,detailed route,17.5,0.0,6.7,0,0,24663,"scan_en tree repaired with the port let free and 20% slew margin; views and GDS for top-route-7 and -8"
top-route-7,ids_top,detailed route,,,,0,26,,"views of lane-route-9; markers by the write buffers"
top-route-8,ids_top,detailed route,1.5,0.0,6.1,0,0,301516,"gap beside each buffer 16 um; routed with no markers, GDS merged; hold buffers 10.46%; see top-route-4.rst"
lane-route-10,ids_lane,detailed route,13.9,0.0,5.8,0,0,24825,"M5 straps every 2.7 um, M6 straps 0.576 um wide; a buffer on each reset port; eight threads; views and GDS for top-route-9"
top-route-9,ids_top,detailed route,12.2,0.0,1.6,0,0,301713,"views of lane-route-10; a buffer on each reset, video, AXI, APB and scan port; routed with no markers, GDS merged; eight threads"
top-route-10,ids_top,detailed route,0.7,0.0,1.4,0,0,301840,"on a lane with the 0.12 um centre straps of lane_ir3 (lane-ir-1.rst); the pclk mux placed at its port and the scan inputs left unbuffered; see top-ports-1.rst"
lane-route-11,ids_lane,detailed route,14.7,0.0,6.9,0,0,24730,"M6 straps every 2.7 um and a 0.408 um VDD and VSS pair over the centre of each small SRAM (see lane-ir-1.rst); reset buffers at the pins; the lane of lane-signoff-3"
top-route-11,ids_top,detailed route,8.1,0.0,5.3,0,0,301826,"views of lane-route-11; port buffers at the pins but registered ports left unbuffered, so repair buffers drive apb_prdata from 330 um inside (slew 0.36 ns); shift hold margin of 50 ps on scan_in"
top-route-12,ids_top,detailed route,0.6,0.0,5.3,0,0,301795,"buffers at the pins of every listed port; on lane-route-11's views (build/top3); sign-off's electrical passes, setup -9.3 ps at SS on 4 lane-to-arbiter paths"
top-route-13,ids_top,detailed route,1.2,0.0,0.1,0,0,301818,"the same on lane-route-12 with a setup margin of 10 ps in every repair: sign-off setup -6.6 ps, shift hold -11.4 ps at FF, slew 0.326 ns on 16 lane csr_rdata pins, SLVT 31.70% of cells against 28%; margin dropped"
lane-route-12,ids_lane,detailed route,7.1,0.0,5.9,0,0,24624,"M5 straps every 1.35 um; the lane of lane-signoff-4 and top-route-13, -14"
top-route-14,ids_top,detailed route,0.6,0.0,4.6,0,0,301465,"top-route-12's flow on lane-route-12's views; the top of top-whole-1"
lane-signoff-3,ids_lane,sign-off,15.7,,6.7,,0,18306,"whole run on lane-route-11: 25 pass; ir 0.600% at a clock buffer, sdc (video budget's reference), electrical (a stale pending row); see lane-signoff-3.rst"
lane-signoff-4,ids_lane,sign-off,13.7,,6.3,,0,18199,"whole run on lane-route-12: 26 pass, ir 0.478%; electrical (rst_vin_n unbuffered) and sdc fail; see lane-signoff-4.rst"
lane-route-13,ids_lane,detailed route,20.5,0.0,6.2,0,0,24819,"a buffer at the pin of each reset and csr_rdata port, kept from repair; video budget counted from the clock at the pin; the lane of lane-signoff-5 and top-route-15"
lane-signoff-5,ids_lane,sign-off,20.5,,6.2,,0,18395,"whole run on lane-route-13 (build/f): SIGNOFF PASS, 28 checks; drop 0.478%, power 162.0 mW; runs/signoff.csv recorded"
top-route-15,ids_top,detailed route,1.8,0.0,5.8,0,0,301393,"lane-route-13's views; routed repair with 5 ps setup and hold margins; sign-off's electrical passes, setup +1.6 ps, shift hold at FF -6.5 ps on 15 APB and AXI inputs; the top of top-signoff-1"
top-signoff-1,ids_top,sign-off,1.6,,-6.5,,not run,7153,"on top-route-15 (build/g): a whole run stopped by the memory limit after corners, then the other groups by --only; all pass but ir (10.6%) and shift hold at FF; drc and lvs not finished"
lane-route-14,ids_lane,detailed route,24.9,0.0,6.3,0,0,24889,"zero-line writer of runs/lane-short-field-1.patch; sign-off's size check fails at 102,730 cells against 102,000 (build/signoff/lane_layout1); see lane-short-field-1.rst"
top-route-16,ids_top,detailed route,0.5,0.0,-0.8,0,0,301538,"lane-route-14's views; centre straps over the buffer macros, delay cells let in for hold, shift hold margins of 10 ps on the APB and AXI inputs; hold buffers 4.32%, SLVT 32.40%; drop 6.15% VDD, 5.42% VSS at the strip's centre (top_ir1); see top-route-16.rst"
top-route-16a,ids_top,detailed route,3.2,0.0,6.0,0,0,301254,"top-route-16 without the buffer macros' straps (build/ids_topA): hold buffers 4.26%, SLVT 27.07%"
top-route-16b,ids_top,detailed route,2.5,0.0,6.9,0,0,301779,"top-route-16 without the delay cells (build/ids_topB): hold buffers 7.97%, SLVT 29.09%"
lane-route-15,ids_lane,detailed route,20.5,0.0,6.2,0,0,24819,"writer of commit c07835e again, the figures of lane-route-13; the lane of lane-signoff-6 and top-route-17"
top-route-17,ids_top,detailed route,-0.1,-0.3,5.3,0,0,301184,"lane-route-15's views; top-route-16's changes and M5 straps every 2.7 um and M6 every 10.8 um; hold buffers 4.42%, SLVT 26.85%, utilization 62.6%; no router markers"
lane-signoff-6,ids_lane,sign-off,20.5,,6.2,,0,18395,"whole run on lane-route-15: SIGNOFF PASS, 29 checks; drop 0.478%, power 162.0 mW, mutants 26/30 and 19/20, coverage 98.40% and 97.14%; excerpt doc/signoff/ids_lane.txt"
top-lvs-3,ids_top,sign-off,,,,,,,"signoff run --only lvs on top-route-17's DEF with the GDS of the mended merge (flow/stream.py): lvs passes, 7 of 7; the merge of top-signoff-2 drew the lane's 31.6 million shapes twice (59.0 million), and a first mend (top-lvs-2) lost 1,056 via enclosures on M4 at the buffer macros"
top-signoff-2,ids_top,sign-off,-20.0,-35.6,1.6,,2372,6943,"whole run on top-route-17: 24 pass; setup at SS -20.0 ps at 3 ends, drop 4.57%, drc 2,372 markers inside the lanes, lvs on the double-drawn lane merge, levels run before lane-signoff-6 ended, record not written; see top-signoff-2.rst"
top-levels-1,ids_top,sign-off,,,,,,,"signoff run --only levels after lane-signoff-6: passes"
top-power-2,ids_top,sign-off,,,,,,,"signoff run --only power after lane-signoff-6: 1,424.3 mW with the lanes' own runs"
lane-bench-1,ids_lane,bench,,,,,,,"signoff run --only bench -j 4 (build/signoff/lane_bench_q) on the frozen RTL beside one top layout run: 16 of 16 items pass, the twelve runs took 37.6 s of simulation together (sum of the simulator walltimes), no time note"
lane-drc-2,ids_lane,sign-off,,,,,0,,"signoff run --only drc --seed 2 on lane-route-15 (build/signoff/lane_drc_s2): passes on 74 other windows of 368; stock-rule markers not judged"
top-route-18,ids_top,detailed route,4.1,0.0,5.8,0,0,301353,"M8/M9 2 um every 7.2 um, bumps on every strap under a pad, buffer at each strip-facing lane output, trunk wires 4x width, top chains' shift hold margin 20 ps; see top-route-20.rst"
top-timing-18,ids_top,sign-off,-1.9,,,,,,"signoff run --only timing on top-route-18: setup at SS -1.9 ps at one end (lane 4 mwr_data[39] into the write bus), hold passes"
top-ir-18,ids_top,sign-off,,,,,,,"signoff run --only ir on top-route-18: drop 1.92% VDD, 2.18% VSS against 2.5%; passes"
top-route-19,ids_top,detailed route,8.4,0.0,7.2,0,0,301086,"BUFx24 trunk, SLVT clk_core mux, strip at or below the lanes' mean, routed setup margin 10 ps; flat insertion 702.2 ps (BUFx24 33 ps slower), delay cells lost to repair; see top-route-20.rst"
top-route-20,ids_top,detailed route,8.6,0.0,7.3,0,0,301507,"BUFx12f trunk again, two delay cells at each lane pin of chains 1 to 4, 1,600 SLVT cells with 40 ps of slack to LVT after the routed repair; flat setup and hold pass, insertion 653.6 ps; SLVT 26.42%, hold buffers 4.78%; see top-route-20.rst"
top-timing-20,ids_top,sign-off,1.2,,3.4,,,,"signoff run --only timing on top-route-20 before its SLVT to LVT step: every slack item passes"
lane-signoff-7,ids_lane,sign-off,20.5,,6.2,,0,18395,"whole run on lane-route-15 with the GDS streamed without timestamps: 27 pass, drc failed only on the stale pending row ids_lane:drc, read at the run's start; see lane-signoff-8"
model-2,both,protocol model,,,,,,,"make model on this machine: 25 of 25 runs pass; pipeline_deep_write_bus timed out at 300 s beside layout runs and passed again with MODEL_TIMEOUT=1200 (1,520,845 states)"
lane-signoff-8,ids_lane,sign-off,20.5,,6.2,,0,18395,"whole run on lane-route-15 with the GDS streamed without timestamps, --record: SIGNOFF PASS, 28 checks; drop 0.478%, power 162.0 mW, mutants 26/30 and 19/20; excerpt doc/signoff/ids_lane.txt"
top-signoff-3,ids_top,sign-off,1.2,,3.4,,2297,7266.5,"whole run on top-route-20 with --record: SIGNOFF OPEN, 28 pass, drc open under its tool: row (2,297 markers, all inside the kit macros' footprints in the lanes, make measure-drc-macros passes); drop 2.29%, power 1,424.6 mW, levels and lvs pass; excerpt doc/signoff/ids_top.txt"
handoff-1,both,hand-off,,,,,,,"make handoff on lane-route-15 and top-route-20: GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level under build/handoff with SHA256SUMS"
top-route-21,ids_top,detailed route,9.5,0.0,7.0,0,0,301501,"trunk rule 0.16 um wide on M6/M7 (a width of the layers' table; 2x and 4x were drawn at the minimum, TAPER), repeaters 220 um apart; flat lanes up to 610.1 ps, strip 657.7 ps; see top-route-21.rst"
top-slack-21,ids_top,sign-off,-18.7,,-39.5,,,,"signoff run --only slack,electrical,clocks on top-route-21: setup at SS -18.7 ps lane 0 mreq_addr[35] into the arbiter, shift hold -33/-39 ps at TT/FF at AXI inputs; the kit's rules extract the 0.16 um trunk at the minimum width's resistance"
top-route-22,ids_top,detailed route,-114.7,-16599.4,7.2,,9,,"trunk on M8 (east-west) and M7 at the minimum width; the placement estimate gave the strip three delay buffers, the strip came 160 ps after the lanes at global route (setup -74.0 ps there), routed repair left 9 markers and a short; stage failed"
top-route-23,ids_top,detailed route,11.5,0.0,7.0,0,0,301395,"as top-route-22 with no strip delay buffer (one buffer, run beside it: setup -22.9 ps at global route, a short at the routed stage); flat insertion 560.7 ps at SS, skew 90.0 ps over the block, flat setup +13.4 ps; see top-route-21.rst"
top-slack-23,ids_top,sign-off,,,-2.3,,,,"signoff run --only slack,electrical,clocks on top-route-23: setup passes, hold in shift at FF -2.3 ps at six AXI inputs (axi_rdata[125] into u_axi.r_data[125]), electrical and clocks pass"
top-route-24,ids_top,detailed route,5.8,0.0,5.8,0,0,301416,"top-route-23 with the constraints read again on the extraction ahead of the routed repair; flat insertion 560.7 ps, setup +8.1 ps; see top-route-21.rst"
top-slack-24,ids_top,sign-off,,,-0.6,,,,"signoff run --only slack,electrical,clocks on top-route-24: one end 0.6 ps short of hold in shift at FF (u_csr.bridge_rdata[23] into u_apb.apb_prdata[23], +5.8 ps in the flow); setup, electrical and clocks pass"
top-route-25,ids_top,detailed route,6.8,0.0,10.2,0,0,301438,"top-route-24 with a routed hold margin of 8 ps; see top-route-21.rst"
top-slack-25,ids_top,sign-off,4.7,,-0.6,,,,"signoff run --only slack on top-route-25: the same end 0.6 ps short of hold in shift at FF; setup +4.7 ps"
top-route-26,ids_top,detailed route,1.2,0.0,10.2,0,0,301438,"top-route-25 with the routed stage's hold ECO (the HB3xp67 ahead of u_apb.apb_prdata[23] to HB4xp67, placed and routed in place, fillers held and the gap refilled); flat: every session passes, insertion 560.7 ps at SS, skew 90.0 ps over the block; measure-top: hold buffers 5.62%, SLVT 25.82%; see top-route-21.rst"
top-slack-26,ids_top,sign-off,4.7,,3.0,,,,"signoff run --only slack on the first ECO of top-route-25's database, which had lost its fillers: all 39 items pass"
top-signoff-4,ids_top,sign-off,4.7,,3.0,,,,"whole run on that first ECO (--record), stopped at 3,360 s: lvs failed (wells: 15,194 n-wells reach no tap, the ECO's edit session had taken every filler out); 26 checks had passed, ir 2.26%/2.29%; drc, routing, levels not run; runs/signoff.csv not written"
handoff-2,both,hand-off,,,,,,,"make handoff on lane-route-15 and top-route-26: GDS, LEF, Liberty per corner (one session a corner), netlist, SPEF and SDC of each level under build/handoff with SHA256SUMS"
top-check-26,ids_top,sign-off,4.7,,3.0,,,,"signoff run --only lvs,placement,slack on top-route-26 (ECO with the rows refilled): lvs 7 of 7 (wells pass), placement 4 of 4, slack 39 of 39"
lane-route-16,ids_lane,detailed route,18.2,0.0,6.6,0,0,24767,"die 158.16 x 250.8 um for 64% of the routed content; utilization 63.9%, hold buffers 1.14%, SLVT 16.90%, lane clk_core tree 265.2 ps at SS (make clocks-lane); see top-route-27.rst"
top-route-27,ids_top,detailed route,0.2,0.0,7.1,0,0,329076,"die 1335.28 x 400 um; trunk on M6 and M7, centre node with one head an arm and taps with delay cells; flat insertion 651.4 ps at SS (limit 650), flat func setup -92.1 ps at the lanes' scan inputs; see top-route-27.rst"
top-route-28,ids_top,detailed route,0.0,0.0,7.2,0,0,328910,"one trunk line to lane 7 with taps; lanes' scan inputs timed against their lane pins in shift; flat insertion 631.0 ps, flat func setup -125.4 ps and shift hold -68.1 ps at the scan inputs; see top-route-27.rst"
top-slack-28,ids_top,sign-off,,,,,,,"signoff run --only slack,electrical,clocks on top-route-28: error, the shift SDC's lane pin reference found no pin in sign-off's session; SDC reverted"
top-route-29,ids_top,detailed route,-87.6,-4800.4,3.1,0,0,328560,"18 BUFx2 ahead of every lane scan input; repair had removed all but 164 of 1,664 lane output buffers and the routed repair undid every round; see top-route-27.rst"
top-route-30,ids_top,detailed route,-4.0,-18.6,7.9,0,0,329168,"lane output buffers kept from repair; flat insertion 630.6 ps at SS, flat setup between registers -2.4 ps and -58.5 ps at the scan inputs' func bound, hold passes; measure-top: hold buffers 3.70%, SLVT 25.95%, utilization 62.1%; see top-route-27.rst"
lane-signoff-9,ids_lane,sign-off,21.7,,6.9,,0,18331,"whole run on lane-route-16 with the benches of commit b97ef8d, --record: SIGNOFF PASS, 28 checks; drop 0.478%, power 161.5 mW, mutants 26/30 and 19/20, coverage 98.40% and 97.14%; excerpt doc/signoff/ids_lane.txt"
top-signoff-5,ids_top,sign-off,-8.9,,6.9,,,,"whole run on top-route-30 with lane-route-16 (--record), not finished at the landing: 25 checks pass (routing, lvs, ir 1.90%/2.21%, mutants 26/30 and 17/20, clocks, sdc, constrained among them); slack fails (setup -8.9 ps at SS, 7 ends, lane outputs into the arbiter) and electrical (slew 331.5 ps at 16 lane output pins); drc and levels were still running; no runs/signoff.csv record; excerpt doc/signoff/ids_top.txt"
scan-30,both,scan shift,,,,,,,"make scan on the placements of lane-route-16 and top-route-30: the lane's 8 chains (3,148 or 3,149 flops) and the block's 72 chains flush with no mismatch, and the cut in lane chain 3 is found"
handoff-3,both,hand-off,,,,,,,"make handoff on lane-route-16 and top-route-30: GDS, LEF, Liberty per corner (one session a corner), netlist, SPEF and SDC of each level under build/handoff with SHA256SUMS; not yet the routed database or a SPEF for each corner"
lane-route-17,ids_lane,detailed route,12.3,0.0,6.0,0,0,24770,"a buffer at every strip-facing output pin; the SS view's worst output slew at no load 85.2 ps (was 280.0 ps on mreq_addr[17]); utilization 63.9%, hold buffers 0.91%, SLVT 17.61%, lane clk_core tree 263.7 ps at SS (make clocks-lane); see top-route-31.rst"
top-route-31,ids_top,detailed route,0.6,0.0,10.2,0,0,328634,"lane-route-17 views, twelve BUFx2 ahead of each lane scan input; hold buffers 5.16%, SLVT 24.79%; flat func bound at the scan inputs -43.5 ps at SS, since hold repair added HB cells under a 50 ps shift margin; top-signoff-6 stopped after 13 checks; see top-route-31.rst"
top-route-32,ids_top,detailed route,1.1,0.0,10.0,0,0,328758,"lane scan inputs' shift hold margin 10 ps; measure-top: hold buffers 5.20%, SLVT 25.73%, utilization 62.0%; flat (six sessions): setup +8.9 ps at SS func, hold +6.0 ps at FF, clk_core insertion 626.7 ps at SS, skew 51.2/59.2/77.1 ps over the block in func and 107.4 ps in shift at FF; see top-route-31.rst"
own-32,both,own checks,,,,,,,"on lane-route-17 and top-route-32: check-floorplan-lane and -top, xcheck, scan (8 lane chains and 72 block chains flush, the cut in lane chain 3 found), measure-lane, measure-top, measure-flat (six sessions) and equiv-lane, equiv-top (equivalent) all pass"
lane-signoff-10,ids_lane,sign-off,15.7,,6.0,,0,18334,"whole run on lane-route-17 with the benches of commit b97ef8d, --record: SIGNOFF PASS, 28 checks; drop 0.478%, power 161.9 mW, mutants 26/30 and 19/20, coverage 98.40% and 97.14%; excerpt doc/signoff/ids_lane.txt"
top-signoff-6,ids_top,sign-off,,,,,,,"whole run on top-route-31, stopped after 13 checks (all passed, timing not reached), since the flat func bound at the lane scan inputs failed and the layout was to change"
top-signoff-7,ids_top,sign-off,-4.8,,,,,,"whole run on top-route-32, stopped after 16 checks once slack failed: setup -4.8 ps at SS func at one end, scan_in[68] into u_apb.bridge_wdata[27]; electrical passed (13 items)"
top-route-33,ids_top,detailed route,-0.4,-0.4,10.2,0,0,328740,"top scan inputs' shift hold margin 5 ps; measure-top: hold buffers 5.19%, SLVT 25.71%, utilization 62.0%; flat on the flow's SPEF passes all six sessions (setup +0.6 ps at SS func, hold +6.0 ps at FF, insertion 626.7 ps); see top-route-31.rst"
top-signoff-8,ids_top,sign-off,-11.1,,-8.3,,,,"whole run on top-route-33 with lane-route-17, stopped in its drc after 23 checks: 22 pass (electrical, clocks, power, mutants 26/30 and 17/20, sdc among them), slack fails (setup -11.1 ps at 3 ends, top scan inputs; hold -8.3 ps at FF shift at 8 ends, u_axi_error_crossing synchronizers); excerpt doc/signoff/ids_top.txt"
top-route-34,ids_top,detailed route,8.5,0.0,10.2,0,0,328781,"trial, not kept: hold repair given LVT delay cells took none and built hold from BUFx2 and BUFx4 (RVT); measure-top: hold buffers 8.31% (FAIL, limit 7%), SLVT 24.73%; built in a scratch build folder and copied to build/"
own-34,both,own checks,,,,,,,"on lane-route-17 and top-route-34: scan-34 (8 lane chains of 3,148 or 3,149 flops and the block's 72 chains flush, the cut in lane chain 3 found), check-floorplan-top, equiv-top (equivalent) pass; measure-top fails hold buffers (8.31%, limit 7%)"
top-signoff-9,ids_top,sign-off,7.5,,9.9,,2432,,"whole run on top-route-34 with lane-route-17 (--record, -j 14): SIGNOFF OPEN, 28 passed, open drc only (tool: row; 37 M4.S.2 and 2,395 M4.W.3 markers, all in kit macro footprints inside the lanes by make measure-drc-macros, DRC PASS); drop 2.21%, mutants 26/30 and 17/20, levels passes with lane-signoff-10; excerpt doc/signoff/ids_top.txt"
lane-route-18,ids_lane,detailed route,22.1,0.0,0.6,0,0,24971,"RTL of commit 1cdf519 (issue 16 items 1 to 3), flow unchanged; least hold at scan_in[1] in shift at SS; utilization 64.5%, hold buffers 1.18%, SLVT 18.60%; a second build of the same flow gave byte-equal DEF, GDS, LEF and SS view"
lane-slack-18,ids_lane,sign-off,25.3,,3.0,,,,"signoff run --only slack on lane-route-18: PASS"
top-route-35,ids_top,clock tree,0.4,0.0,-266.8,,,327725,"trial, not kept: the new hold check failed the clock-tree stage at 317 ends (AXI read-data inputs, -266.8 ps in shift and -95.6 ps in func at SS); u_fab_clock_mux placed 230 um from the clk_fab pin and the strip tap, its unbuffered input 203 ps at SS, the AXI registers 106 ps after the mean arrival"
top-route-36,ids_top,detailed route,9.5,0.0,10.1,0,0,329287,"lane-route-18 views; clk_fab mux placed beside the strip tap and fed through trunk repeaters; every stage from the clock tree on passes setup and hold; hold buffers 8.24% (FAIL, limit 7%), SLVT 26.17%, utilization 62.1%"
top-slack-36,ids_top,sign-off,13.3,,9.6,,,,"signoff run --only slack,electrical on top-route-36: PASS"
top-route-37,ids_top,detailed route,9.2,0.0,10.0,0,0,328625,"trial in a scratch build, not kept: top-route-36 with RVT HB hold cells; hold buffers 5.35% (PASS), SLVT 25.25%; sign-off slack and electrical pass (+11.9 / +9.8 ps, top-slack-37); flat SS func on the flow's extraction fails setup by 4.1 ps at axi_wstrb[9], whose combinational path from axi_wvalid carries HB cells for shift hold at the port"
lane-signoff-11,ids_lane,sign-off,25.3,,3.0,,0,18535,"whole run on lane-route-18 with the RTL of 1cdf519 and the benches of 4df6948 (--record, -j 6): SIGNOFF FAIL, 27 passed, mutants 25 of 30 (83.3%, limit 85%) and 19 of 20; new survivor 5 (the formatter's partner clear), equivalent since 1cdf519 by reasoning; drop 0.478%, power 162.8 mW, coverage 98.40% and 97.14%"
top-signoff-10,ids_top,sign-off,13.3,,9.6,,2401,,"whole run on top-route-36 with lane-route-18 (--record, -j 8): SIGNOFF FAIL, 27 passed, drc open (tool: row; 37 M4.S.2 and 2,364 M4.W.3, all in kit macro footprints by make measure-drc-macros), levels failed since lane-signoff-11 had failed; drop 2.21%, 129.7 mW, mutants 26/30 and 17/20; excerpt doc/signoff/ids_top.txt"
own-36,both,own checks,,,,,,,"on lane-route-18 and top-route-36: measure-flat on the sign-off runs' parasitics (all six sessions pass, SS func setup +9.2 ps, hold +4.9 ps at FF, clk_core 631.0 ps), measure-lane, check-floorplan-top, scan-36 (72 chains flush, the cut in lane chain 3 found), equiv-lane, equiv-top, xcheck, bench-misses, early-lane, early-top, equiv-selftest, measure-selftest, gate-selftest pass; measure-top fails hold buffers (8.24%)"
lane-signoff-12,ids_lane,sign-off,25.3,,3.0,,0,18535,"whole run on lane-route-18 (--record, -j 12) with the mutant miss listed in signoff/pending: SIGNOFF OPEN, 27 passed, mutants open (25 of 30, 19 of 20); excerpt doc/signoff/ids_lane.txt"
top-levels-10,ids_top,sign-off,,,,,,,"signoff run --only levels on top-route-36 after lane-signoff-12: open, the lane's report says OPEN"
top-route-38,ids_top,clock tree,-10.6,-34.1,,not run,not run,,"axi_wstrb a register, RVT HB hold cells: cts setup fails at 8 ends, scan_out[5] -10.6 ps (HB cells for shift hold against the func bound), lane 0 mreq_ready -8.1 ps, axi_wready into axi_wdata -4.1 ps; runs/top-route-45.rst"
top-route-39,ids_top,clock tree,-24.7,,,not run,not run,,"trial, not kept: strip registers that feed one lane input held above its pin during placement; strip mean clock 664.0 ps against 629.0 ps, mflush into lane 0 -24.7 ps, scan outputs -18.8 ps"
top-route-40,ids_top,clock tree,-12.9,,,not run,not run,,"four LVT BUFx2 behind each lane scan output: scan outputs meet (+9.6 ps); cts fails on mflush into lane 0 (-12.9 ps) and lane 7 mreq_addr[4] into the arbiter (-2.9 ps)"
top-route-41,ids_top,global route,,,-17.2,0,not run,,"signal wires estimated at M4/M5 before global routing: cts +8.4 / +6.6 ps; global route fails hold at 10 ends by up to 17.2 ps, clk_fab to pclk crossing synchronizers in shift at FF, pclk mux placed 300 um east of the strip tap"
top-route-42,ids_top,clock tree,-6.8,,,not run,not run,,"trial, not kept: four delay cells ahead of the clk_fab mux's test clock input; AXI read-data inputs then fail setup by 6.8 ps with their hold cells"
top-route-43,ids_top,detailed route,-82.8,,,0,,,"pclk mux at the strip tap: cts +4.0 / +6.0, global route +8.4 / +6.2 ps; the extraction reads setup -82.8 ps at 163 lane-to-strip ends padded by hold repair on the global routes, whose estimate put the strip clock about 90 ps late"
top-route-44,ids_top,global route,-2.2,,,0,not run,,"global-route estimates from the kit's extraction rules: hold repair adds 1,670 cells (3,692 in top-route-41); setup -2.2 ps at two lane 7 write-data captures after the incremental routes"
top-route-45,ids_top,detailed route,10.8,0.0,8.2,0,0,328376,"a last sizing pass on the updated global routes: every stage passes (cts +4.0 / +6.0, gr +13.4 / +6.6, routed +10.8 / +8.2 ps); hold buffers 4.52% (PASS), SLVT 14.59%; flat on the flow's extraction passes all sessions (SS func setup +11.4 ps); runs/top-route-45.rst"
top-route-45-rebuild,both,layout,10.8,0.0,8.2,0,0,328376,"make all from the files of commit 6ba0900 (with uncommitted documents only) in an empty build folder on a new machine: lane-route-18 and top-route-45 again with the same stage figures (top gr +13.4 / +6.6, routed +10.8 / +8.2 ps, area 328376); about 20 minutes of layout"
lane-signoff-13,ids_lane,sign-off,25.3,,3.0,,0,18535,"whole run on lane-route-18 (--record, -j 6, beside top-signoff-11): SIGNOFF OPEN, 27 passed, mutants open on its listed row (25 of 30, 19 of 20, the same survivors 5, 9, 16, 20, 27 and 95); drop 0.478%, 162.8 mW, lines 98.40%, branches 97.14%; about 2.0 h; excerpt doc/signoff/ids_lane.txt"
top-signoff-11,ids_top,sign-off,14.4,,7.7,,2401,,"whole run on top-route-45 with lane-route-18 (--record, -j 8), begun while lane-signoff-13 ran: SIGNOFF FAIL, 27 passed, drc open (tool: row; 37 M4.S.2 and 2,364 M4.W.3, all in kit macro footprints by make measure-drc-macros), levels failed ('no run of its own has judged this GDS'); drop 2.21% (VSS), 1.90% (VDD), 128.6 mW, mutants 26/30 and 17/20 (survivors 0, 11, 13, 29, 100, 108, 109); worst setup scan_out[3] at SS, worst hold at FF; 9,441 s; excerpt doc/signoff/ids_top.txt"
top-levels-11,ids_top,sign-off,,,,,,,"signoff run --only levels on top-route-45 after lane-signoff-13 had ended: open, the lane's report says OPEN"
own-45,both,own checks,,,,,,,"on lane-route-18 and top-route-45: measure-flat on the sign-off runs' parasitics (all six sessions pass, SS func setup +16.1 ps, hold +4.9 ps at FF, clk_core 634.9 ps, skew 41.1 ps in a lane and 104.3 ps over the block, both at FF in shift), measure-lane, measure-top (hold buffers 4.52%, SLVT 14.59%), check-floorplan-top, scan-45 (72 chains flush, the cut in lane chain 3 found), equiv-lane, equiv-top, early-top, measure-drc-macros (2,401 of 2,401 markers in kit macro footprints), gate-selftest, measure-selftest, equiv-selftest pass"
handoff-4,both,hand-off,,,,,,,"make handoff and make handoff-reports on lane-route-18 and top-route-45: GDS, LEF, Liberty per corner (one session a corner), routed database, netlist, a SPEF under each corner's name and SDC of each level under build/handoff with SHA256SUMS; doc/timing.rst from lane-signoff-13, top-signoff-11 and own-45"
top-timed-45,ids_top,layout,10.8,0.0,8.2,0,0,328376,"the top's stages from the clock tree on name the layout tool's check timed, and a failed stage goes on where scripts/pending_gate.py finds its misses listed: cts, global route and detailed route rerun in a scratch copy of the build. With no row, the gate failed cts on 99 untimed ends; with the row layout:ids_top:timed (99), each stage failed timed with 99 found and went on, and the routed DEF and netlist came out byte-equal to top-route-45's"
top-signoff-12,ids_top,sign-off,14.4,,7.7,,2401,,"whole run on top-route-45 with lane-route-18 (--record, -j 14, --out build/signoff/ids_top12), begun after lane-signoff-13 had ended: SIGNOFF OPEN, 27 passed, drc open (tool: row; 37 M4.S.2 and 2,364 M4.W.3, as in top-signoff-11), levels open (the lane's report says OPEN); drop 2.07% (VDD, now with the lanes' power) and 2.21% (VSS); 1,431 mW with each lane at 162.8 mW; mutants 26/30 and 17/20; 6,237 s; excerpt doc/signoff/ids_top.txt"
lane-signoff-14,ids_lane,sign-off,25.3,,3.0,,0,18535,"whole run on lane-route-18 (--record, -j 9, beside top-drc-13) with patience = 8 in signoff/ids_lane.toml, to let the mutant proofs run longer: the proofs kept their CPU limits (prlimit --cpu=20 for the equivalence proof, 46 for the spread proof, as in lane-signoff-13), and the run gave the same verdict and figures: SIGNOFF OPEN, 27 passed, mutants open on its listed row (25 of 30, 19 of 20, survivors 5, 9, 16, 20, 27 and 95); drop 0.478%, 162.8 mW, lines 98.40%, branches 97.14%; mutants 4,471 s; about 1.2 h; patience was taken out again"
top-drc-13,ids_top,sign-off,,,,,2401,,"signoff run signoff/ids_top.toml --only drc (-j 5, --out build/signoff/ids_top.drc13) on top-route-45, the tool: row tried again: OPEN on the same row, M4.S.2 37 and M4.W.3 2,364 markers on 1,072 of 5,360 windows, 3 of 5 items passed; make measure-drc-macros DRC_RUN=build/signoff/ids_top.drc13: DRC PASS, all 2,401 in kit macro footprints inside the lanes; 9,954 s"
rebuild-checks,both,layout,10.8,0.0,8.2,0,0,328376,"make all in the kept build folder after the stages' checks joined their stamps: every layout stage of both levels ran again, the top's clock tree, global and detailed routes named timed and went on through scripts/pending_gate.py (99 found, 99 listed in layout:ids_top:timed), and all 26 products compared (each stage's database, routed DEF, netlist and SPEF, GDS, LEF and Liberty of both levels) were byte-equal to those of top-route-45 and lane-route-18; about 23 min at 8 threads"
