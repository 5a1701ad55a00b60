add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's M7 and M8
# The lane holds 0.5% of drop. Straps of 0.12 and 0.288 um every 5.4 um dropped 2.5% at the
# vector SRAMs and 0.9% at the cells (run lane-signoff-2), most of it in the one-cut stacks from
# the rails, so the M5 straps stand twice as close and the M6 straps are twice as wide.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.6
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, reached from the M5 straps above.
# The drop analysis feeds each SRAM at its centre, and a bar of 0.096 um has 5 ohm per um, so
# the small SRAMs, whose few bars carry 2 mW each, get a VDD and VSS pair over their centre.
foreach {cell centre} $centred_sram_straps {
    define_pdn_grid -name centre_$cell -voltage_domains CORE -macro -cells $cell -halo {1.0 1.0 1.0 1.0}
    set offset [expr {fmod($centre - $centred_strap_width - 0.036, $centred_strap_pitch)}]
    add_pdn_stripe -grid centre_$cell -layer M5 -width $centred_strap_width -spacing 0.072 -pitch $centred_strap_pitch -offset $offset
    add_pdn_connect -grid centre_$cell -layers {M4 M5}
    add_pdn_connect -grid centre_$cell -layers {M5 M6}
}

define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
