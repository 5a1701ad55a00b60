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
