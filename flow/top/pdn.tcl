add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, narrow M5 and M6 straps in the strip, M7 straps that also cross the lanes,
# M8 and M9 mesh for the bumps
# The strip's cells reach M7 through M5 and M6 straps: stacks from the rails straight to the
# wide M7 straps blocked M3 to M6 every 10.8 um, just where each lane's pins come up.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default V6 array is too dense for the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# the default via array of M8 to M9 breaks the cut spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# each lane's M6 supply pins, from the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells ids_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Buffer macros: the drop analysis feeds each macro at its centre, and its M4 bars have 5 ohm
# per um, so with one M5 strap of the strip's 10.8 um pitch beside it the buffers dropped 10.6%
# (top-signoff-1). As in the lane, VDD and VSS pairs stand over the centre and every 1.35 um.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
set offset [expr {fmod($buffer_strap_centre - $buffer_strap_width - 0.036, $buffer_strap_pitch)}]
add_pdn_stripe -grid buffers -layer M5 -width $buffer_strap_width -spacing 0.072 -pitch $buffer_strap_pitch -offset $offset
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen
