# Engine placement

source [file dirname [info script]]/setup.tcl

load_stage $build/4_scan.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Route the top on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_engine_dont_use

# Copy the clock gates before the spine is spread
# The clock tree stage copies each gate down to groups of 16 flops. Made
# there, the 1,896 copies found no room in the spine's rows at 59%, and the
# legalizer pushed 917 cells, 540 of them the tag store's, into the south
# strip, up to 50 um from their nets (run release-6). Made here from the scan
# stage's rough placement, they are spread with the spine.
set db [ord::get_db]
set dbu [$block getDefUnits]
source [file dirname [info script]]/gate_copies.tcl
lassign [copy_clock_gates] gate_count copies
puts "place: $gate_count clock gates, $copies copies added"

# Buffer the ports in the strips
# The spine's own cells are listed first, so that only they are fenced. The
# resizer skips nets under case analysis, which would leave scan_en and
# test_mode unbuffered, so the SDC's case analysis is lifted for the buffers
# and for repair_design, and set again as the SDC has it.
set spine [spine_cells]
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
puts "place: [expr {[llength [spine_cells]] - [llength $spine]}] port buffers"

# Buffer the ports that buffer_ports skipped
# buffer_ports leaves a port alone when its only load or driver is already a
# buffer from synthesis. That buffer is part of the spine's fanout and is
# fenced into the spine's rows, far from the pin, so each such port gets a
# buffer of its own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port
    incr added
  }
}
puts "place: $added more port buffers where synthesis left a buffer"

# Spread the spine in its own rows and the buffers in the strips
place_fenced $spine -density 0.60 -timing_driven -pad_left 1 -pad_right 1

# Buffer the nets from the spine by each slice pin
source [file dirname [info script]]/port_buffers.tcl

# Build the scan enable and test mode trees
source [file dirname [info script]]/test_trees.tcl

# Repair slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring

# Release the slice nets, so that later stages may repair hold on them
unset_dont_touch [get_nets $slice_nets]

# Report placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_drv.rpt
check_setup -verbose > $reports/5_place_check_setup.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

# Count the top's cells as placed
set logic 0
set physical 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] ne "CORE"} {
    incr physical
    continue
  }
  incr logic
  if {[regexp {^(input|output|port)[0-9]+$} [$inst getName]]} {
    incr buffers
  }
}
puts "place: $logic cells at the top ($buffers port buffers), $physical tap and end cells"

global_connect
write_db $build/5_place.odb
puts "place: wrote $build/5_place.odb"
