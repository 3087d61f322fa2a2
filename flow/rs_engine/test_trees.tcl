# Scan enable and test mode trees

set dbu [$block getDefUnits]
set db [ord::get_db]

# Split a list of {iterm x y weight} into groups of at most limit weight and
# span um of half perimeter, by recursive bisection
proc split_sinks {sinks limit span} {
  global dbu
  set weight 0
  foreach sink $sinks {
    incr weight [lindex $sink 3]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ($weight <= $limit && $x_span + $y_span <= $span * $dbu)} {
    return [list $sinks]
  }
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

# Find the net that a port's input buffer drives
proc port_buffer_net {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        return [$output getNet]
      }
    }
  }
  error "place: $port has no input buffer"
}

# Put one buffer in front of each group, at the group's centre
# Returns the new buffers' inputs as sinks for the level above.
proc drive_groups {root groups master prefix} {
  global block db
  set master [$db findMaster $master]
  set half_width [expr {[$master getWidth] / 2}]
  set inputs {}
  foreach group $groups {
    set index [llength $inputs]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_$index"]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {max(0, $x - $half_width)}] $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y 1]
  }
  return $inputs
}

# Build a tree from a port's buffer down to its cells
# Leaves drive at most leaf_limit sink weight within 20 um of half
# perimeter, branches at most 12 buffers wherever they are. The slices' own
# pins stay on the port buffer's net.
proc build_test_tree {port sinks leaf_limit} {
  set root [port_buffer_net $port]
  set level [drive_groups $root [split_sinks $sinks $leaf_limit 20] BUFx4f_ASAP7_75t_L ${port}_leaf]
  set counts [list [llength $level]]
  while {[llength $level] > 12} {
    set level [drive_groups $root [split_sinks $level 12 1e9] BUFx8_ASAP7_75t_L \
      ${port}_branch[llength $counts]]
    lappend counts [llength $level]
  }
  puts "place: $port tree of [llength $sinks] sinks, buffers by level [join $counts { / }]"
}

# List the cell inputs below a port's buffer, each at its cell's place
# The timing-driven placer buffers high fanout nets as it spreads the cells.
# Its buffers are taken out here and their loads moved up to the port
# buffer's net, so that the tree is built once, from the placed cells.
proc cell_sinks {root {net ""}} {
  if {$net eq ""} {
    set net $root
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      set sinks [concat $sinks [cell_sinks $root $output]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      continue
    }
    if {$net ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
    if {![$master isBlock]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y 1]
    }
  }
  return $sinks
}

# Build the scan enable tree
build_test_tree scan_en [cell_sinks [port_buffer_net scan_en]] 24

# Build the test mode tree, weighting each gate by its later copies
# The clock tree stage copies each clock gate once for every group of up to
# 16 flops that it drives, near those flops, and every copy takes test_mode.
# Each gate is therefore counted at its flops' centre, once for every 16
# flops, so that the leaves keep their fanout after the copies.
set sinks {}
foreach sink [cell_sinks [port_buffer_net test_mode]] {
  set gate [[lindex $sink 0] getInst]
  set flops {}
  set gated_net NULL
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set gated_net [[$gate findITerm GCLK] getNet]
  }
  if {$gated_net ne "NULL"} {
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend flops [[$iterm getInst] getLocation]
      }
    }
  }
  if {[llength $flops] == 0} {
    lappend sinks $sink
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 0]
    incr sum_y [lindex $flop 1]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  set copies [expr {([llength $flops] + 15) / 16}]
  lappend sinks [list [lindex $sink 0] $x $y $copies]
}
build_test_tree test_mode $sinks 16

# Report the trees' worst slew at the slow corner
estimate_parasitics -placement
foreach port {scan_en test_mode} {
  set worst 0.0
  set count 0
  foreach net [$block getNets] {
    if {![regexp "^${port}_(leaf|branch)" [$net getName]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "input"} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        incr count
      }
    }
  }
  puts [format "place: %s tree, worst slew %.1f ps at %d pins before repair" $port $worst $count]
}
