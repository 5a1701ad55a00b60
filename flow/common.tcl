# libraries and constraints shared by every stage of both levels

proc read_libraries {} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }

    # slow corner only: setup is closed here, hold at the fast corner after the clock tree
    set libs $platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach file [list \
                asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
                asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
            read_liberty $libs/$file
        }
    }
    foreach lib $::env(ADDITIONAL_LIBS) {
        read_liberty $lib
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
}

proc save_stage {name} {
    write_db $::env(RESULTS_DIR)/$name.odb
    write_def $::env(RESULTS_DIR)/$name.def
    write_verilog $::env(RESULTS_DIR)/$name.v
}

proc report_stage {name} {
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/$name.paths.rpt
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/$name.ends.rpt
    report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/$name.hold.rpt
    report_worst_slack -max -digits 1 > $reports/$name.summary.rpt
    report_tns -digits 1 >> $reports/$name.summary.rpt
    report_worst_slack -min -digits 1 >> $reports/$name.summary.rpt
    report_design_area >> $reports/$name.summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
}
