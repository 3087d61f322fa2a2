# Engine floorplan

source [file dirname [info script]]/setup.tcl

read_physical
read_libraries
read_verilog $::env(ENGINE_NETLIST)
link_design rs_engine
read_sdc $::env(ENGINE_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Find the slices and measure the spine
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_master [[ord::get_db] findMaster rs_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set spine_area 0.0
set spine_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set spine_area [expr {$spine_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr spine_cells
}
puts [format "floorplan: slice %.3f x %.3f um, spine %d cells, %.1f um2" \
  $slice_width $slice_height $spine_cells $spine_area]

# Sort the ports into slice data and spine groups
# A port whose net reaches exactly one slice pin and nothing else is a data
# port and is placed over that pin. Every other port belongs to the spine.
set data_ports {}
set spine_north {}
set spine_south {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getName] in $slice_names} {
    lappend data_ports $bterm
  } elseif {[string match south_* [$bterm getName]]} {
    lappend spine_south $bterm
  } else {
    lappend spine_north $bterm
  }
}
puts "floorplan: [llength $data_ports] slice data ports, [llength $spine_north] spine ports north,\
  [llength $spine_south] south"

# Size the spine for its cells and for its pins
# The synthesized area fills 59% of the spine's rows. The scan flops, repair
# buffers and the clock tree take the rest, up to the floorplan check's 75%
# after placement. The die area goal of 83,000 um2 sets the fill: each tag's
# node map copy puts 3,840 flops in the spine, and at 55% the spine would be
# 101 um wide and the die over the goal. The pins stand two M5 tracks apart,
# so the spine is never narrower than its busier edge.
set spine_utilization [expr {[info exists ::env(SPINE_UTILIZATION)] ? $::env(SPINE_UTILIZATION) : 0.59}]
set pin_pitch 0.096
set grid 0.432
set spine_for_area [expr {$spine_area / $spine_utilization / $slice_height}]
set spine_for_pins [expr {max([llength $spine_north], [llength $spine_south]) * $pin_pitch}]
set spine_width [expr {$grid * ceil(max($spine_for_area, $spine_for_pins) / $grid)}]
puts [format "floorplan: spine width %.3f um (%.3f for area, %.3f for pins)" \
  $spine_width $spine_for_area $spine_for_pins]

# Derive the die from the row of blocks
# A channel holds only the halo between a slice and its neighbour. The north
# strip takes two rows of port buffers, the slice commands, the clock trunk
# and repeaters, and the south strip two rows of port buffers.
set channel_width 2.16
set north_strip 7.56
set south_strip 5.40
set m5_pitch 0.048
set die_width [expr {4 * $slice_width + $spine_width + 4 * $channel_width + $m5_pitch}]
set die_width [expr {$grid * ceil($die_width / $grid)}]
set die_height [expr {$south_strip + $slice_height + $north_strip}]
set die_height [expr {0.54 * ceil($die_height / 0.54)}]
set north_strip [expr {$die_height - $south_strip - $slice_height}]
puts [format "floorplan: die %.3f x %.3f um, north strip %.3f, south strip %.3f, channels %.3f" \
  $die_width $die_height $north_strip $south_strip $channel_width]

# Keep one row free at the north and south edges
# pdngen drops the M2 to M5 vias of a rail that lies on the die edge, which
# would leave the cells of the outer rows without ground.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the slices on M5 tracks
# A mirrored copy puts its pins at width - x, so each origin is moved east to
# the first position where the slice's first M5 pin lands on a top M5 track.
set m5 [$tech findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_origin [microns [lindex [$m5_grid getGridX] 0]]
set reference_x {}
foreach mterm [$slice_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        set reference_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        break
      }
    }
    if {$reference_x ne ""} break
  }
  if {$reference_x ne ""} break
}
set orientations {u_slice0 R0 u_slice1 R0 u_slice2 MY u_slice3 MY}
set nominal_x [dict create \
  u_slice0 0.0 \
  u_slice1 [expr {$slice_width + $channel_width}] \
  u_slice2 [expr {2 * $slice_width + $spine_width + 3 * $channel_width}] \
  u_slice3 [expr {3 * $slice_width + $spine_width + 4 * $channel_width}]]
set slice_y $south_strip
foreach name $slice_names {
  set orientation [dict get $orientations $name]
  set x [dict get $nominal_x $name]
  set pin_x [expr {$orientation eq "R0" ? $x + $reference_x : $x + $slice_width - $reference_x}]
  set offset [expr {fmod($pin_x - $m5_origin, $m5_pitch)}]
  if {$offset < -1e-6} {
    set offset [expr {$offset + $m5_pitch}]
  }
  if {$offset > 1e-6} {
    set x [expr {$x + $m5_pitch - $offset}]
  }
  set x [expr {round($x * $dbu) / double($dbu)}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation $orientation -exact
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set spine_x0 [microns [[[$block findInst u_slice1] getBBox] xMax]]
set spine_x1 [microns [[[$block findInst u_slice2] getBBox] xMin]]
set spine_x0 [expr {$spine_x0 + $channel_width}]
set spine_x1 [expr {$spine_x1 - $channel_width}]
puts [format "floorplan: spine from %.3f to %.3f um" $spine_x0 $spine_x1]

# Cut the rows under the slices, their halo and one row beyond each edge
# A strip row that abuts a slice puts its rail on the slice's edge, half over
# the slice's M1 and M2 obstruction, where no strap can drop a via onto it.
# Taps stand 20 um apart in each row, since at 25 um some of the 11 um DRC
# windows in the spine held no tap and broke ACTIVE.LUP.1.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $channel_width -halo_width_y $row_height

# Place each data port over its slice pin
foreach bterm $data_ports {
  set iterm [lindex [[$bterm getNet] getITerms] 0]
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[$box yMax] > [[[$iterm getInst] getBBox] yMax] - $dbu ? $die_height : 0.0}]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] \
    -pin_size {0.024 0.216} -force_to_die_boundary
}

# Place the spine's ports in groups over and under the spine
# Groups run west to east in the order listed. The clock and reset stand
# near the middle, where the clock trunk starts.
proc port_names {bterms pattern} {
  set names {}
  foreach bterm $bterms {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
proc place_group {names x edge_y} {
  global pin_pitch
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $edge_y] \
      -pin_size {0.024 0.216} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}
set north_groups {north_cmd_* north_wr_* north_rd_* {clk rst_n scan_en test_mode} \
  north_query_* north_grant_* north_done_* ring_* scan_*}
set south_groups {south_out_* south_in_* south_link_* south_peer_*}
foreach {edge groups bterms y} [list north $north_groups $spine_north $die_height \
    south $south_groups $spine_south 0.0] {
  set ordered {}
  foreach group $groups {
    set names {}
    foreach pattern $group {
      foreach name [port_names $bterms $pattern] {
        if {$name ni $ordered} {
          lappend names $name
        }
      }
    }
    lappend ordered {*}$names
  }
  foreach bterm $bterms {
    if {[$bterm getName] ni $ordered} {
      lappend ordered [$bterm getName]
    }
  }
  set span [expr {[llength $ordered] * $pin_pitch}]
  set x [expr {($spine_x0 + $spine_x1 - $span) / 2 + $pin_pitch / 2}]
  set x [expr {$m5_origin + $m5_pitch * round(($x - $m5_origin) / $m5_pitch)}]
  puts [format "floorplan: %d spine ports %s from %.3f to %.3f um" [llength $ordered] $edge $x [expr {$x + $span}]]
  place_group $ordered $x $y
}

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
