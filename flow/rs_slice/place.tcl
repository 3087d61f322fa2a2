# rs_slice placement

set build $::env(SLICE_BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/4_global_place.odb
set block [ord::get_db_block]
source $::env(SLICE_ROOT)/flow/rs_slice/timing.tcl
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
# The resizer skips nets held by case analysis, which would leave scan_en
# driving 6,000 scan flops straight from its pin. Lift the case analysis for
# these two steps and set it again as the SDC has it.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Repair setup
report_worst_slack -max
repair_timing -setup -skip_last_gasp

# Connect the supplies of new buffers
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report
set instances 0
set taps 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_WELLTAP"} { incr taps } else { incr instances }
}
puts "place: $instances cells and macros, $taps taps"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/5_place_hold.rpt

write_db $build/5_place.odb
puts "place: wrote $build/5_place.odb"
