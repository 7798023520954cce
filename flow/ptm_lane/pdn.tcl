# Elbaite-PTM lane power grid
source [file join [file dirname [info script]] .. load.tcl]
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails, straps and the M7 supply pins
# The M7 straps are the lane's supply pins, which the top reaches from its M8 mesh.
define_pdn_grid -name lane -pins M7
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
# Space the M6-M7 cuts to 0.34 um, because pdngen's default array breaks the kit's V6 spacing rule.
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

write_db $::env(RESULTS_DIR)/3_pdn.odb
