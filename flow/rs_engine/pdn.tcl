# Engine power grid

source [file dirname [info script]]/setup.tcl

load_stage $build/2_floorplan.odb

# Connect the cells and the slices
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid for the strips and the spine
# M1 and M2 rails feed M5 and M6 straps as in the slice. M7 runs over the
# whole die and reaches down to the slices' M6 pins; M8 and M9 carry the
# supply across the die and end in the top's supply pins on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.776 -pitch 10.64 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts to the deck's rules
# pdngen's default arrays put V6 and V7 cuts 34 nm apart and V8 cuts too
# close for the deck, so each connection gets a cut pitch of its own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto the slices' M6 supply pins
define_pdn_grid -name slice -macro -cells rs_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $build/3_pdn.odb
puts "pdn: wrote $build/3_pdn.odb"
