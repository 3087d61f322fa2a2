# Second engine ECO round: slice input minimums on the ECO's own wires
#
# The ECO checks the slices' minimum budgets on the routed wires before it
# lifts the late paths' repeated nets from M2 to M4 (budgets.tcl). Lifted,
# they came 10 to 16 ps earlier at FF in engine-route-7, and four minimums
# missed: south_in_valid into u_slice1 (27.9 ps) and u_slice2 (31.7 ps)
# against 35, and north_rd_ready into u_slice1 (38.4 against 40). A buffer
# at the pin put south_in_valid back over its 700 ps maximum at SS in a probe
# on the final wires, while slower flavors on the early path met both ends.
# This round therefore changes cell flavors only, which keeps every cell's
# outline, pins and wires, so nothing is routed again.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/budgets.tcl

read_db $build/6_eco.odb
set block [ord::get_db_block]
read_corner_libraries
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_eco.spef
}
read_sdc $::env(ENGINE_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_eco.spef
}
source $platform/setRC.tcl
set_engine_dont_use

proc report_corners {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "eco2: %s, %s setup %.2f ps, hold %.2f ps" $stage [string toupper $corner] \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_corners "before"

# Report the slices' registers against the spine's mean on the ECO's wires,
# after the ECO's clock balance (balance.tcl) and its rerouting
source [file dirname [info script]]/balance.tcl
dict set balance_insert ss [balance_insertion ss]
dict set balance_insert ff [balance_insertion ff]
balance_report "after the ECO" [balance_offsets]

# Every slice input with a minimum budget, as {pin budget}
# The reset keeps its own sized chain.
set minimum_pins {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach entry [slice_input_budgets min] {
    lassign $entry ports budget
    if {$ports eq "reset"} continue
    foreach port $ports {
      foreach pin [get_pins -quiet $slice/$port] {
        lappend minimum_pins [list [get_full_name $pin] $budget]
      }
    }
  }
}

# The inputs earlier than their minimum budget plus a margin at FF
proc early_inputs {margin} {
  global minimum_pins
  set mean [mean_clock_arrival clk ff]
  set early {}
  foreach entry $minimum_pins {
    lassign $entry pin budget
    if {[catch {data_arrival $pin min ff} time]} continue
    if {$time < $mean + $budget + $margin} {
      lappend early [list $pin $budget [expr {$time - $mean}]]
    }
  }
  return $early
}

# The engine's buffers and inverters on the earliest path into a pin, from
# the pin back to its source
proc early_path_cells {pin} {
  set cells {}
  foreach path [find_timing_paths -through [get_pins $pin] -path_delay min -corner ff] {
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
      set cell [get_cells -of_objects $point_pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match u_slice* $name] || !([string match BUF* $master] || [string match INV* $master])} continue
      if {$name ni $cells} {
        lappend cells $name
      }
    }
  }
  return [lreverse $cells]
}

# Slow the early inputs by flavor, from the pin back
# A swap stands only if no further slice input then comes within the
# maximum margin of its maximum budget at SS. The minimum margin covers the difference
# between the engine's timing of a slice pin and flat timing's, which was
# up to 3 ps on these inputs in engine-route-7.
set minimum_margin 4
set maximum_margin 2
set swapped 0
set near [llength [late_slice_inputs $maximum_margin]]
set early [early_inputs $minimum_margin]
puts "eco2: [llength $early] slice inputs within $minimum_margin ps of their minimum budget at FF or before it"
foreach entry $early {
  lassign $entry pin budget time
  puts [format "eco2: %s at %.1f ps, minimum %d" $pin $time $budget]
  set mean_ff [mean_clock_arrival clk ff]
  foreach cell [early_path_cells $pin] {
    if {[data_arrival $pin min ff] - $mean_ff >= $budget + $minimum_margin} break
    foreach flavor {L R} {
      set master [get_property [get_cells $cell] ref_name]
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> current]} break
      if {[lsearch {SL L R} $flavor] <= [lsearch {SL L R} $current]} continue
      regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavor" slower
      replace_cell $cell $slower
      if {[llength [late_slice_inputs $maximum_margin]] > $near} {
        replace_cell $cell $master
        puts "eco2: $cell to $flavor put a slice input within $maximum_margin ps of its maximum, taken back"
        break
      }
      incr swapped
      puts [format "eco2: %s %s to %s, %s now at %.1f ps" $cell $master $flavor $pin \
        [expr {[data_arrival $pin min ff] - $mean_ff}]]
      if {[data_arrival $pin min ff] - $mean_ff >= $budget + $minimum_margin} break
    }
  }
}
set left [early_inputs 0]
puts "eco2: $swapped cells slowed by flavor; [llength $left] slice inputs before their minimum budget at FF[expr {[llength $left] ? ": $left" : ""}]"
set late [late_slice_inputs 0]
puts "eco2: [llength $late] slice inputs after their maximum budget at SS[expr {[llength $late] ? ": $late" : ""}]"
report_corners "after"

write_db $build/6_eco2.odb
puts "eco2: wrote $build/6_eco2.odb"
