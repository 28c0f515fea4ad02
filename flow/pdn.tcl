set flow_dir [file dirname [file normalize [info script]]]
set input_db $::env(OUT_DIR)/2_floorplan.odb
source $flow_dir/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# the straps cover the whole block, macros included
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $m5_strap width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 0.6
lassign $m6_strap width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset 0.6
lassign $m7_strap width spacing pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays stand 34 nm apart where the deck asks for 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros
# the M5 straps that cross a macro land on its M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_64x256 fakeram_32x46} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/3_pdn.odb
