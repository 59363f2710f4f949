# rslv_bank power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 that are also the partition's supply pins.
# The straps are 0.312 um wide so that each crossing with the top's M6 straps
# takes several via cuts. At the minimum width one pair of cuts carried a
# partition's current at each crossing, and the top's drop was 3.7%.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the M5 straps that cross a macro to its M4 supply pins
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen
