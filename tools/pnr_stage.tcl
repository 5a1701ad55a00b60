# runs one layout stage; the run record judges only the checks that the stage owes
check_run $::env(PNR_CHECKS)
source $::env(PNR_STAGE_SCRIPT)
