# Power grid: M1 and M2 rails, M8 and M9 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 4.92 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 2.1

add_pdn_connect -grid core -layers {M1 M2}

# The default V8 array breaks the cut spacing of the GDS rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The rails and the SRAM pins get their via stacks to M9 in pdn_stacks.tcl
# after pdngen, because pdngen cannot keep them off the reserved M5 and M6 tracks.
