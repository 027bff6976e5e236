# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the quad's supply pins. The top's M8 and M9 mesh joins them from above, so nothing of the quad
# lies higher.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
    lassign [set [string tolower $layer]_strap] width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays between these straps break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

pdngen
