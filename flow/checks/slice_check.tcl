# rs_slice floorplan and scan check

set build $::env(SLICE_BUILD)
set database [expr {[info exists ::env(SLICE_CHECK_DB)] ? $::env(SLICE_CHECK_DB) : "$build/5_place.odb"}]
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: ok   $message"
}

# Read the placed slice
foreach file [list $database $::env(SLICE_ROOT)/constraints/rs_slice.func.sdc \
                $::env(SLICE_ROOT)/constraints/rs_slice.shift.sdc] {
  if {![file readable $file]} { error "check: $file is missing" }
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization: cells, taps and macros over the core
# The outline is fixed for the engine's floorplan and holds the routed slice
# at about 56%. The gate copies, the tree and hold repair come after
# placement and add about four points, so the placed slice comes to about 52%.
set target 52.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
if {abs($utilization - $target) > 1.0} {
  fail [format "utilization %.1f%%, not within a point of %.0f%%" $utilization $target]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Macros: inside the core, apart, on the grid, fixed, R0, with their halos
set halo_um 1.5
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} { fail "[llength $macros] macros, not 8" }
set macro_boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$inst getOrient] ne "R0"} { fail "$name is [$inst getOrient], not R0 with its pins facing west" }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < round($halo_um * $dbu)} {
    fail "$name has no halo of $halo_um um"
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first $macro_boxes {
  foreach second $macro_boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      fail "$name_a overlaps $name_b"
    }
  }
}

# Macro band: column m mod 4 from west to east, row 0 above row 1
set by_index {}
foreach entry $macro_boxes {
  if {![regexp {u_macro([0-7])$} [lindex $entry 0] -> index]} { fail "unexpected macro [lindex $entry 0]" ; continue }
  dict set by_index $index $entry
}
if {[dict size $by_index] == 8} {
  for {set index 0} {$index < 4} {incr index} {
    lassign [dict get $by_index $index] - x0 y0
    lassign [dict get $by_index [expr {$index + 4}]] - x1 y1
    if {$x0 != $x1 || $y0 <= $y1} { fail "u_macro$index is not above u_macro[expr {$index + 4}]" }
    if {$index > 0} {
      lassign [dict get $by_index [expr {$index - 1}]] - west_x
      if {$west_x >= $x0} { fail "u_macro$index is not east of u_macro[expr {$index - 1}]" }
    }
  }
}

# Keep-outs: no cell inside a macro's halo
set intruders 0
set margin [expr {round($halo_um * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach entry $macro_boxes {
    lassign $entry name x0 y0 x1 y1
    if {[$box xMin] < $x1 + $margin && [$box xMax] > $x0 - $margin &&
        [$box yMin] < $y1 + $margin && [$box yMax] > $y0 - $margin} {
      if {$intruders < 5} { fail "[$inst getName] lies in the halo of $name" }
      incr intruders
    }
  }
}
if {$intruders} { fail "$intruders cells in macro halos" } else { pass "[llength $macros] macros placed, fixed, R0, in order, with clear halos" }

# Pins: sides, layer and lane order
set north_pattern {^(north_|cmd_|clk$|reset$|scan_|test_mode$)}
set south_pattern {^south_}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "$name has no pin" ; incr misplaced ; continue }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ne "M5"} { fail "$name is on $layer, not M5" ; incr misplaced }
    if {[regexp $north_pattern $name]} {
      if {[$box yMax] != [$die yMax]} { fail "$name is not on the north edge" ; incr misplaced }
    } elseif {[regexp $south_pattern $name]} {
      if {[$box yMin] != [$die yMin]} { fail "$name is not on the south edge" ; incr misplaced }
    } else {
      fail "$name belongs to no edge" ; incr misplaced
    }
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach bus {north_wr_data north_rd_data south_in_data south_out_data} {
  for {set lane 1} {$lane < 32} {incr lane} {
    set west [dict get $pin_x "$bus\[[expr {8 * $lane - 1}]\]"]
    set east [dict get $pin_x "$bus\[[expr {8 * $lane}]\]"]
    if {$east <= $west} { fail "$bus lane $lane is not east of lane [expr {$lane - 1}]" ; incr misplaced }
  }
}
if {!$misplaced} { pass "[llength [$block getBTerms]] pins on M5, on their edges, in lane order" }

# Routing layers
set top_level [$block getMaxRoutingLayer]
set top_layer [expr {$top_level > 0 ? [[[[ord::get_db] getTech] findRoutingLayer $top_level] getName] : "any layer"}]
if {$top_layer ne "M6"} { fail "signals may route up to $top_layer, not M6" }
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} { incr above }
    }
  }
}
if {$above} { fail "$above supply shapes above M6" } elseif {$top_layer eq "M6"} { pass "routing and supplies on M6 and below" }

# Supplies: every supply pin on its net, and each net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net" }
      incr loose
    }
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} { fail "$supply has no pin" ; incr loose ; continue }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} { fail "$supply has a pin on [[$box getTechLayer] getName], not M6" ; incr loose }
      }
    }
  }
  set error ""
  set broken [catch {with_output_to_variable messages "check_power_grid -net $supply"} error]
  if {$broken || [regexp {WARNING|ERROR} $messages]} {
    fail "$supply grid is not whole"
    puts [string range "$messages $error" 0 2000]
    incr loose
  }
}
if {!$loose} { pass "every supply pin connected, VDD and VSS grids whole" }

# Placement legality
if {[catch {check_placement} message]} { fail "check_placement: $message" } else { pass "placement legal" }

# Scan chains: trace each from scan_in to scan_out
# Placement repair may put buffers into a link, so each step searches the
# link's buffer tree for the next SI pin or the chain's scan_out port.
proc next_link {net port} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return end }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return ""
}

set on_chain {}
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    set next [next_link $net $port]
    if {$next eq "end"} { set ended 1 ; break }
    if {$next eq ""} break
    if {[dict exists $on_chain [$next getName]]} { fail "[$next getName] is on two chains or a loop" ; break }
    dict set on_chain [$next getName] $chain
    set last [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} { fail "chain $chain does not reach $port, stops after $length flops at $last" }
  if {[regexp {sync[^/.]*[/.]first_stage} $last]} { fail "chain $chain ends on synchronizer stage $last" }
  puts "check: chain $chain has $length flops and ends on $last"
  incr chains
}
if {$chains != 2} { fail "$chains scan chains, not 2" }
set off_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  if {[regexp {sync[^/.]*[/.](first|second)_stage} [$inst getName]]} continue
  if {![dict exists $on_chain [$inst getName]]} {
    if {$off_chain < 5} { fail "[$inst getName] ($master) is on no chain" }
    incr off_chain
  }
}
if {!$off_chain && $chains == 2} { pass "2 chains hold all [dict size $on_chain] flops" }

# Constraints: each mode's SDC matches something in every command, and leaves
# no endpoint unconstrained
set mode [expr {[info exists ::env(SLICE_CHECK_MODE)] ? $::env(SLICE_CHECK_MODE) : "func"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} { read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $::env(PLATFORM_COPY)/fakeregfile_64x64.lib
# Count every object query in the SDC that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc $::env(SLICE_ROOT)/constraints/rs_slice.$mode.sdc
if {[llength $unmatched]} {
  fail "rs_slice.$mode.sdc names objects that do not exist: [lrange $unmatched 0 4]"
} else {
  pass "rs_slice.$mode.sdc matches every name"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated register reads as unclocked here. The shift mode's
# endpoints are left to sign-off, which times them.
if {$mode eq "shift"} {
  puts "check: note endpoints not judged in shift mode: OpenSTA stops the clock at the held clock gates"
} else {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks
  }
  if {[string trim $messages] ne ""} {
    fail "rs_slice.$mode.sdc leaves items unchecked:"
    puts [string range $messages 0 2000]
  } else {
    pass "rs_slice.$mode.sdc constrains every endpoint and input"
  }
}

if {$failures} {
  puts "check: FAIL ($failures)"
  exit 1
}
puts "check: PASS"
