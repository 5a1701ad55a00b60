# runs one layout stage; the run record judges only the checks that the stage owes
check_run $::env(PNR_CHECKS)

# Estimates from set_wire_rc alone. By default the tool foretells the extraction from the
# layers' own values and ignores set_wire_rc, which prices a double-spaced trunk at single
# spacing.
proc estimate_from_wire_rc {on} {
    set_estimate_model [expr {$on ? "openroad" : "forecast"}]
}

source $::env(PNR_STAGE_SCRIPT)
