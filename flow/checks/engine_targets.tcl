# Engine floorplan and scan targets

set root $::env(ENGINE_ROOT)
set odb $::env(ENGINE_ODB)
set limits_file $root/signoff/rs_engine.limits.toml
foreach file [list $odb $limits_file $::env(ENGINE_SDC) $root/flow/rs_engine/place.tcl $root/flow/rs_engine/pdn.tcl] {
  if {![file readable $file]} {
    puts "engine_targets: FAIL missing $file"
    puts "engine_targets: 0 passed, 1 failed"
    exit 1
  }
}

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "engine_targets: PASS $name ($detail)"
  } else {
    incr failed
    puts "engine_targets: FAIL $name ($detail)"
  }
}

# Read the limits that the floorplan must honour
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"M([0-9])"} $limits -> top_layer]
    || ![regexp {top_supply_layer\s*=\s*"M([0-9])"} $limits -> supply_layer]} {
  puts "engine_targets: FAIL no \[routing\] layers in $limits_file"
  exit 1
}
set channel_limit 10.0
set strip_limit 10.0
# The spine's rows after placement leave room for the clock tree's leaf and
# trunk buffers and for hold repair. The clock gate copies, 4.6% of the rows
# in release-6, are made before placement and count in the fill.
set spine_utilization_limit 0.80

# Load the placed engine with its constraints, keeping the SDC's warnings
source $root/flow/rs_engine/setup.tcl
read_db $odb
read_libraries
set sdc_log [file join [file dirname $odb] engine_targets_sdc.log]
sta::redirect_file_begin $sdc_log
set sdc_read [expr {![catch {read_sdc $::env(ENGINE_SDC)} sdc_error]}]
sta::redirect_file_end
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set die [$block getDieArea]
puts "engine_targets: checking $odb"
result sdc $sdc_read [expr {$sdc_read ? "read $::env(ENGINE_SDC)" : $sdc_error}]

# Check the slices: present, placed, in one row, west to east, oriented
set slices {}
set legal 1
set notes {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rs_slice"} {
    set legal 0
    lappend notes "$name missing"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend notes "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    set legal 0
    lappend notes "$name leaves the die"
  }
  lappend slices $inst
}
for {set i 0} {$i + 1 < [llength $slices]} {incr i} {
  set west [[lindex $slices $i] getBBox]
  set east [[lindex $slices [expr {$i + 1}]] getBBox]
  if {[$west xMax] > [$east xMin]} {
    set legal 0
    lappend notes "[[lindex $slices $i] getName] overlaps or lies east of its neighbour"
  }
  if {[$west yMin] != [$east yMin]} {
    set legal 0
    lappend notes "[[lindex $slices $i] getName] is not in the row"
  }
}
result macros [expr {$legal && [llength $slices] == 4}] [expr {$legal ? "four slices placed and fixed in one row" : [join $notes ", "]}]
if {[llength $slices] != 4} {
  puts "engine_targets: $passed passed, [expr {$failed}] failed"
  exit 1
}

set orientations [lmap inst $slices {$inst getOrient}]
result orientation [expr {$orientations eq {R0 R0 MY MY}}] "u_slice0 to u_slice3: $orientations"

# Check the channels and strips
lassign [lmap inst $slices {$inst getBBox}] box0 box1 box2 box3
set spine_x0 [$box2 xMin]
set spine_x1 [$box1 xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$box1 xMax] && [$box xMax] <= [$box2 xMin] && [$box yMin] >= [$box1 yMin] && [$box yMax] <= [$box1 yMax]} {
    set spine_x0 [expr {min($spine_x0, [$box xMin])}]
    set spine_x1 [expr {max($spine_x1, [$box xMax])}]
  }
}
set channels [list \
  [um [expr {[$box1 xMin] - [$box0 xMax]}]] \
  [um [expr {$spine_x0 - [$box1 xMax]}]] \
  [um [expr {[$box2 xMin] - $spine_x1}]] \
  [um [expr {[$box3 xMin] - [$box2 xMax]}]]]
set ok [expr {$spine_x1 > $spine_x0}]
foreach width $channels {
  if {$width < 0 || $width > $channel_limit} {
    set ok 0
  }
}
result channels $ok [format "%s um, at most %.1f" [join [lmap width $channels {format %.3f $width}] " "] $channel_limit]

set north [um [expr {[$die yMax] - [$box0 yMax]}]]
set south [um [expr {[$box0 yMin] - [$die yMin]}]]
result strips [expr {$north > 0 && $north <= $strip_limit && $south > 0 && $south <= $strip_limit}] \
  [format "north %.3f um, south %.3f um, at most %.1f" $north $south $strip_limit]

# Check that no cell sits in a channel or on a slice, and the spine's fill
set intruders 0
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach slice $slices {
    set slice_box [$slice getBBox]
    if {[$box xMax] > [$slice_box xMin] && [$box xMin] < [$slice_box xMax]
        && [$box yMax] > [$slice_box yMin] && [$box yMin] < [$slice_box yMax]} {
      incr intruders
    }
  }
  foreach {x0 x1} [list [$box0 xMax] [$box1 xMin] [$box2 xMax] [$box3 xMin]] {
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > [$box0 yMin] && [$box yMin] < [$box0 yMax]} {
      incr intruders
    }
  }
  if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1 && [$box yMin] >= [$box1 yMin] && [$box yMax] <= [$box1 yMax]} {
    set spine_area [expr {$spine_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
result keepouts [expr {$intruders == 0}] "$intruders cells on a slice or in a slice channel"
set spine_utilization [expr {$spine_area / ([um [expr {$spine_x1 - $spine_x0}]] * [um [$box1 getDY]])}]
result utilization [expr {$spine_utilization <= $spine_utilization_limit}] \
  [format "spine rows %.1f%% filled, at most %.0f%%" [expr {100 * $spine_utilization}] [expr {100 * $spine_utilization_limit}]]

# Check the legality of the standard cells
set placement_ok [expr {![catch {check_placement} message]}]
result placement $placement_ok [expr {$placement_ok ? "check_placement clean" : $message}]

# Follow a net through port buffers to the slice pin it reaches
proc through_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return $iterms
  }
  set inst [[lindex $iterms 0] getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    return $iterms
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} {
      return [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    }
  }
  return $iterms
}

# Check the pins: edge, layer, data pins over their slice pin, the rest over the spine
set misplaced {}
set data_pins 0
set spine_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set on_north [expr {[$box yMax] == [$die yMax]}]
  set on_south [expr {[$box yMin] == [$die yMin]}]
  if {!$on_north && !$on_south} {
    lappend misplaced "$name off the north and south edges"
    continue
  }
  if {![regexp {^M([0-9])$} $layer -> level] || $level > $top_layer} {
    lappend misplaced "$name on $layer"
    continue
  }
  set reached [through_buffer [$bterm getNet]]
  if {[llength $reached] == 1 && [[[[lindex $reached 0] getInst] getMaster] isBlock]} {
    set slice_pin [[lindex $reached 0] getBBox]
    set slice_box [[[lindex $reached 0] getInst] getBBox]
    set pin_north [expr {[$slice_pin yMax] == [$slice_box yMax]}]
    if {$x != ([$slice_pin xMin] + [$slice_pin xMax]) / 2 || $pin_north != $on_north} {
      lappend misplaced "$name not over its slice pin"
    }
    incr data_pins
  } else {
    set wants_north [expr {![string match south_* $name]}]
    if {$x < [$box1 xMax] || $x > [$box2 xMin] || $wants_north != $on_north} {
      lappend misplaced "$name not on the spine's [expr {$wants_north ? "north" : "south"} ] edge"
    }
    incr spine_pins
  }
}
result pins [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] == 0 ?
  "$data_pins over slice pins, $spine_pins over the spine, all on M$top_layer or below" :
  "[llength $misplaced] misplaced, first [join [lrange $misplaced 0 4] {, }]"}]

# Check the routing and supply layers, in the flow's settings and on the die
set place_script [read [open $root/flow/rs_engine/place.tcl]]
set signal_top 0
if {[regexp {set_routing_layers\s+-signal\s+M[0-9]-M([0-9])\s+-clock\s+M[0-9]-M([0-9])} $place_script -> signal_top clock_top]} {
  set signal_top [expr {max($signal_top, $clock_top)}]
}
set pdn_top 0
foreach {-> level} [regexp -all -inline {add_pdn_stripe[^\n]*-layer M([0-9])} [read [open $root/flow/rs_engine/pdn.tcl]]] {
  set pdn_top [expr {max($pdn_top, $level)}]
}
set wire_top 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [regexp {^M([0-9])$} [[$wire getTechLayer] getName] -> level]} {
        set wire_top [expr {max($wire_top, $level)}]
      }
    }
  }
}
result layers [expr {$signal_top > 0 && $signal_top <= $top_layer && $pdn_top <= $supply_layer && $wire_top <= $supply_layer}] \
  "signals to M$signal_top (limit M$top_layer), supply straps to M$pdn_top and wires to M$wire_top (limit M$supply_layer)"

# Trace each scan chain from its scan_in port to its scan_out port
# A chain passes a slice from its scan_in pin to the scan_out pin of the
# same index, and may pass port and repair buffers. Its next stage is the
# one SI pin, slice scan_in pin or scan_out port that the net reaches.
proc next_stage {net} {
  set stages {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 64} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend stages [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$pin eq "SI"} {
        lappend stages [list flop [[$inst findITerm QN] getNet]]
      } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend stages [list slice [[$inst findITerm "scan_out\[$bit\]"] getNet]]
      } elseif {[regexp {^(BUFx|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $stages] != 1} {
    return [list broken "[llength $stages] scan stages behind [$net getName]"]
  }
  return [lindex $stages 0]
}
set chain_notes {}
set chained_flops 0
set chains_ok 0
set scan_in_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
for {set index 0} {$index < $scan_in_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set flops 0
  set slices_passed 0
  set end ""
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [next_stage $net] kind value
    switch -- $kind {
      port { set end $value; break }
      broken { set end $value; break }
      flop { incr flops; set net $value }
      slice { incr slices_passed; set net $value }
    }
  }
  if {$end eq "scan_out\[$index\]" && $flops + $slices_passed > 0} {
    incr chains_ok
    incr chained_flops $flops
    lappend chain_notes "$index:[expr {$slices_passed ? "slice" : $flops}]"
  } else {
    lappend chain_notes "$index:broken($end)"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
result chains [expr {$chains_ok == 12 && $scan_in_count == 12 && $chained_flops == $scan_flops}] \
  "$chains_ok of 12 chains whole, $chained_flops of $scan_flops scan flops on them; [join $chain_notes { }]"

# Check the supply: every cell's supply pins on VDD and VSS, and the grid whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        incr unconnected
      }
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set grid_ok 1
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    set grid_ok 0
  }
}
result supply [expr {$unconnected == 0 && $grid_ok}] "$unconnected supply pins off VDD and VSS, grid [expr {$grid_ok ? "whole" : "broken"}]"

# Check the constraints: every endpoint constrained, every name matched
estimate_parasitics -placement
set setup_log [file join [file dirname $odb] engine_targets_setup.log]
set setup_ok [check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $setup_log]
set setup_lines [split [string trim [read [open $setup_log]]] "\n"]
result constrained $setup_ok [expr {$setup_ok ? "check_setup clean" : [lindex $setup_lines 0]}]
set sdc_warnings [regexp -all -inline -line {^.*(not found|no valid objects|matched nothing).*$} [read [open $sdc_log]]]
result matched [expr {[llength $sdc_warnings] == 0}] [expr {[llength $sdc_warnings] == 0 ?
  "every SDC name matches" : "[llength $sdc_warnings] unmatched, first [lindex $sdc_warnings 0]"}]

puts "engine_targets: $passed passed, $failed failed"
exit [expr {$failed > 0}]
