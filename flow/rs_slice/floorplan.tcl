# rs_slice floorplan

set build $::env(SLICE_BUILD)

read_db $build/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Swap flops for scan flops
source $::env(SLICE_ROOT)/flow/rs_slice/scan_swap.tcl

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts "floorplan: [llength $macros] macros, $macro_area um2; cells $cell_area um2"

# Fix the outline
# The engine's floorplan is built around this outline, so the core stays at
# 2,075 sites by 498 rows whatever the netlist. It holds the scan netlist,
# port buffers, taps, tree and repair at about 56% once routed.
set site_width 0.054
set row_height 0.270
set core_width [expr {2075 * $site_width}]
set core_height [expr {498 * $row_height}]

# Keep four rows between the pin edges and the core, so that the grid's M5
# straps end short of the M5 pins.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {4 * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Keep every wire of the slice on M6 and below, under the engine's M7
set_routing_layers -signal M2-M6 -clock M4-M6

# Place the macro band
# Macro m holds row m/4 of lanes 8(m mod 4) to 8(m mod 4)+7. Each column sits
# at the east side of its quarter with its M4 pins facing west, toward the
# lane group's multipliers and forward registers. Row 0 is north of row 1.
set core_lx $margin_x
set core_ly $margin_y
set quarter [expr {$core_width / 4.0}]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set band_bottom [expr {$core_ly + $core_height / 2.0 - $macro_height}]

# Snap the band to a row edge that is also on the M4 track pitch, so that the
# macro pins land on tracks.
set m4_pitch 0.048
set rows [expr {round(($band_bottom - $core_ly) / $row_height)}]
while {abs(fmod($core_ly + $rows * $row_height + 1e-6, $m4_pitch)) > 2e-6} { incr rows }
set band_bottom [expr {$core_ly + $rows * $row_height}]

foreach inst $macros {
  if {![regexp {u_macro([0-7])$} [$inst getName] -> index]} {
    error "floorplan: macro [$inst getName] is not one of u_macro0 to u_macro7"
  }
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$core_lx + ($column + 1) * $quarter - $macro_width}]
  set x [expr {$core_lx + $site_width * floor(($x - $core_lx) / $site_width + 1e-6)}]
  set y [expr {$band_bottom + (1 - $row) * $macro_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] column $column row $row at ($x, $y)"
}

# Keep cells 1.5 um from every macro edge, and leave room by the pin edge
# for the hold buffers that the macro inputs will need.
set halo 1.5
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Cut rows at the halos and insert taps
# The tap is the engine's RVT master. Sign-off of the assembled engine takes
# only the top's tap master for a tap, inside the merged slices too, and left
# every slice n-well untapped while the slice used the LVT tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# Pins
# North edge, west to east: scan_out[0], lanes 0 to 15, the control group,
# lanes 16 to 31, scan_out[1]. Each lane carries its write bits then its read
# bits. South edge likewise, with south_in_valid in the middle. Each chain
# starts at the middle and ends at its own end of the edge.
set m5_offset 0.012
set m5_pitch 0.048
set pin_size [list 0.024 0.2]
set north_y [expr {$die_height - 0.1}]
set south_y 0.1

proc place_on_edge {names x_from x_to y} {
  global m5_offset m5_pitch pin_size
  set count [llength $names]
  set step [expr {($x_to - $x_from) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set track [expr {round(($x - $m5_offset) / $m5_pitch)}]
    set x [expr {$m5_offset + $track * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

proc lane_pins {lane buses} {
  set names {}
  foreach bus $buses {
    for {set bit 0} {$bit < 8} {incr bit} { lappend names "$bus\[[expr {8 * $lane + $bit}]\]" }
  }
  return $names
}

set north_control [list scan_in\[0\] scan_en test_mode reset clk]
foreach name {cmd_step cmd_src cmd_first cmd_north cmd_south cmd_pass_north cmd_pass_south cmd_pass_entry
              cmd_entry cmd_addr cmd_coef0 cmd_coef1} {
  set field {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} { lappend field [$bterm getName] }
  }
  lappend north_control {*}[lsort -dictionary $field]
}
lappend north_control north_wr_valid north_rd_ready scan_in\[1\]

set control_pitch [expr {3 * $m5_pitch}]
set control_width [expr {[llength $north_control] * $control_pitch}]
set die_middle [expr {$die_width / 2.0}]
set end_width [expr {4 * $m5_pitch}]
set lane_from [expr {$margin_x + $end_width}]
set lane_width [expr {($die_width - 2 * $lane_from - $control_width) / 32.0}]
set control_from [expr {$die_middle - $control_width / 2.0}]
set control_to [expr {$die_middle + $control_width / 2.0}]

for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane < 16} {
    set x_from [expr {$lane_from + $lane * $lane_width}]
  } else {
    set x_from [expr {$control_to + ($lane - 16) * $lane_width}]
  }
  set x_to [expr {$x_from + $lane_width}]
  place_on_edge [lane_pins $lane {north_wr_data north_rd_data}] $x_from $x_to $north_y
  place_on_edge [lane_pins $lane {south_in_data south_out_data}] $x_from $x_to $south_y
}
place_on_edge $north_control $control_from $control_to $north_y
place_on_edge [list south_in_valid] $control_from $control_to $south_y
place_on_edge [list scan_out\[0\]] $margin_x $lane_from $north_y
place_on_edge [list scan_out\[1\]] [expr {$die_width - $lane_from}] [expr {$die_width - $margin_x}] $north_y

# Check that every port has a place
foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] { if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 } }
  if {!$placed} { error "floorplan: port [$bterm getName] has no place" }
}

# Report
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
}
puts "floorplan: $taps taps"
report_design_area

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
