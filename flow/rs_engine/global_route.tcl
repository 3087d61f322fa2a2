# Engine global route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/legalize.tcl

load_stage_corners $build/6_cts.odb 1
set block [ord::get_db_block]
set reports $build/reports
set_engine_dont_use

# Route the top on M2 to M7, the clock on M4 to M7
# The slices block M1 to M6 over their outlines, so only M7 crosses them.
# A quarter of each layer is kept for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/6_global_route_congestion.rpt -verbose

# Read the SDC again on the routed estimates
# Its port delays are set against the register that stands at the mean
# arrival when it is read, and the routed wires move the mean.
estimate_parasitics -global_routing
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max
report_worst_slack -min

# Repair with the routed wires, then route the repaired netlist afresh
# The resizer skips nets held by case analysis, as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
global_connect
legalize
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $reports/6_global_route_congestion.rpt -verbose

# Check antennas
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing.
check_antennas -report_file $reports/6_global_route_antennas.rpt

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/6_global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner ff > $reports/6_global_route_hold.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $build/6_global_route.odb
puts "global_route: wrote $build/6_global_route.odb"
