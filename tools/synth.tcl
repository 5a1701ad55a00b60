# gatesyn script; the make include passes every setting in the environment
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# libraries: RVT first so that flops and clock buffers are RVT, then LVT and SLVT, macros last
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro $env(SYNTH_MACROS) {
    read_liberty $libs/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# cells: weak sizes as the platform bars them, and every flop without a scan twin, so that
# each register can be swapped for a scan flop after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# registers keep their names and polarity for the RTL check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register arrays over this size are refused rather than built from flops
set_memory_limit $env(SYNTH_MEMORY_MAX_BITS)

foreach module $env(SYNTH_KEEP) {
    set_keep_hierarchy $module
}

set blackboxes $env(SYNTH_BLACKBOX)
set options [list -top $top]
foreach module $blackboxes {
    lappend options -blackbox $module
}
foreach dir $env(SYNTH_INCLUDE) {
    lappend options -include $dir
}
foreach define $env(SYNTH_DEFINES) {
    lappend options -define $define
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# inner stages that guide the equivalence check; they leave the netlist as it is
file delete -force $out/stages
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat $out/synth.v
