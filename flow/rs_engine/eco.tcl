# Engine slew and hold repair on the routed engine

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/legalize.tcl

read_db $build/6_route.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Time both corners with the extracted wires
# The SPEF comes from a session of its own, since extraction rewrites the
# wires that it reads. It is read again after the SDC, as in the final stage.
read_corner_libraries
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_route.spef
}
read_sdc $::env(ENGINE_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_route.spef
}
source $platform/setRC.tcl
set_engine_dont_use

# Report the worst slack at each corner
proc report_corners {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s setup %.2f ps, hold %.2f ps" $stage [string toupper $corner] \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
report_corners "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record each cell's master
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Balance the slices' clock on the extracted trunk
# The tree was matched on placement estimates, and the routed trunk differs
# from them by side: in engine-route-4 the east slices' pins came 17 to 19 ps
# earlier than estimated and the west ones 4 ps. Global route's estimate was
# further off still. The drivers over the slices' clock pins and the spine's
# padding buffers change size and flavor here (balance.tcl); a resized one
# is legalized and its nets are routed again with the ECO's own changes
# below. The SDC is read again against the moved mean.
source [file dirname [info script]]/balance.tcl
if {[balance_slices]} {
  read_sdc $::env(ENGINE_SDC)
  foreach corner {ss ff} {
    read_spef -corner $corner $build/6_route.spef
  }
  report_corners "after the clock balance"
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Repair slew with the case analysis lifted
# The extracted scan enable and test mode trees miss the limit at the clock
# gate copies and scan flops. The resizer skips nets held by case analysis,
# so it is lifted for this step.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at SS on the extracted wires by sizing alone, with 10 ps kept
# for the nets that are routed again
# A swapped pin, a clone or a new buffer has no wire in the SPEF and is timed
# with none: engine-route-4's ECO read +5.6 ps after 12 pin swaps and a clone,
# and the final extraction -17.1 ps. Sizing keeps the pins' parasitics.
# Paths into the slices keep 25 ps more, as a larger uncertainty at their
# clock pins for this step. Flat timing derates the slice's own clock tree
# and its paths behind the pins, which its timing model folds into fixed
# setup times: in engine-route-5, north_rd_ready into u_slice0 met by 11.9 ps
# at the engine and missed by 13.6 ps flat, cmd_coef0 by 10.9 and -5.2 ps.
report_corners "after slew repair"
set slice_clocks [get_pins {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk}]
set_clock_uncertainty -setup 55 $slice_clocks
repair_timing -setup -skip_last_gasp -setup_margin 10 -sequence vt_swap,sizeup
unset_clock_uncertainty -setup $slice_clocks

# Name a master without its threshold voltage
# The L, R and SL flavors of a cell have the same outline and pins, so a
# cell that only changed flavor keeps its place and its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Repair hold at FF in both modes
# Flat timing read the top's hold 10 ps worse than the top alone, so that
# much is kept. The shift SDC sets every port delay and case analysis of the
# functional one again, so it is read over it and back.
report_corners "after setup repair"
repair_timing -hold -hold_margin 10
report_corners "functional hold repaired"
read_sdc $::env(ENGINE_SHIFT_SDC)
report_corners "shift, before repair"
repair_timing -hold -hold_margin 10
report_corners "shift hold repaired"
read_sdc $::env(ENGINE_SDC)
repair_slice_minimums 5 0
report_corners "functional, after repair"

# Bring the slice inputs inside their port budgets (budgets.tcl)
# The data inputs are held to their minimum of 0 at FF; the late inputs get
# SLVT cells and inverter pairs; the minimums are then checked again with
# 2 ps kept, since a buffer for 5 ps put south_in_valid 28 ps later at SS
# in a probe on engine-route-6. Hold is repaired again in both modes, since
# the faster cells shorten paths that were repaired above.
source [file dirname [info script]]/budgets.tcl
repair_zero_budget_minimums 3
repair_slice_maximums 5
invert_late_pairs 5
repair_slice_minimums 2 0
report_corners "after the slice budgets"
repair_timing -hold -hold_margin 10
read_sdc $::env(ENGINE_SHIFT_SDC)
repair_timing -hold -hold_margin 10
read_sdc $::env(ENGINE_SDC)
set late [late_slice_inputs 0]
puts "eco: [llength $late] slice inputs after their maximum budget at SS[expr {[llength $late] ? ": $late" : ""}]"
report_corners "functional, after the slice budgets"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew again on the hold buffers' loads
# In engine-route-5 the hold buffers added after the first slew repair left
# six pins 1.6 ps over the 320 ps limit at FF.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_corners "after the second slew repair"

# Lock the routed cells that kept their footprint, so that only new and
# resized cells move
set routed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[footprint [dict get $before $name]] ne [footprint [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend routed $inst
}

# Legalize the new cells
global_connect
legalize
foreach inst $routed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the new and resized cells, and the nets that they touch
set changed {}
set added 0
set resized 0
set flavored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq $master} {
    continue
  } elseif {[footprint [dict get $before $name]] eq [footprint $master]} {
    incr flavored
    continue
  } else {
    incr resized
  }
  lappend changed $inst
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Find the kept nets that meet a pin on a gcell line
# The detailed router splits its wires where its workers' boxes meet, on
# gcell lines. A kept wire that ends on one of its own pins at such a line
# puts the pin into the worker beyond it, and when all of the pin's access
# points lie on the near side the router stops with DRT-1231 (a pin without
# an access point). Its first pass over the whole engine, with boxes of 7
# gcells, met such a line on a scan flop's SE strap, far from any change.
# Those nets are routed again with the changed ones.
set grid [$block getGCellGrid]
foreach x [$grid getGridX] {
  set on_line(x,$x) 1
}
foreach y [$grid getGridY] {
  set on_line(y,$y) 1
}
set split {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {![info exists on_line(x,$x)] && ![info exists on_line(y,$y)]} continue
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict set split [$net getName] $net
      }
    }
  }
}

# Take the wires off both sets of nets
foreach net [concat [dict values $touched] [dict values $split]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $resized resized, $flavored changed flavor only,\
  [dict size $touched] nets touched, [dict size $split] kept nets split on a pin"

# List a net's guides, each as its layer and box
proc guide_boxes {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Route the touched nets globally
set kept {}
dict for {name net} $touched {
  dict set kept $name [guide_boxes $net]
}
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# Bridge the guides that the global router kept
# The global router keeps a net's guides while its pins stay in the same
# gcells. A hold buffer's input can then sit where the old guides met only
# through the pin that it took over, and the detailed router stops with
# DRT-0218. Such a net gets M2 rows and M3 columns around the pins of its
# new and resized cells, one gcell beyond them. Rows and columns over the
# net's whole extent let the router take long nets down to M2 and M3: in
# engine-route-4's first ECO a 64-load net of the tag decode went from 46 to
# 68 um on M3 and from 27 to 5 um on M5 to M7, and its stage took 194 ps.
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set rows [concat [$grid getGridY] [$die yMax]]
set columns [concat [$grid getGridX] [$die xMax]]
set bridged 0
set pitch_x [expr {[lindex $columns 1] - [lindex $columns 0]}]
set pitch_y [expr {[lindex $rows 1] - [lindex $rows 0]}]
dict for {name net} $touched {
  set boxes [guide_boxes $net]
  if {$boxes eq "" || $boxes ne [dict get $kept $name]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $changed} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $pins]} {
    set pins [lmap box $boxes {lrange $box 1 4}]
  }
  set x0 [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] - $pitch_x}]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] - $pitch_y}]
  set x1 [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $pitch_x}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]] + $pitch_y}]
  set x0 [tcl::mathfunc::max {*}[lmap line $columns {expr {$line <= $x0 ? $line : [lindex $columns 0]}}]]
  set y0 [tcl::mathfunc::max {*}[lmap line $rows {expr {$line <= $y0 ? $line : [lindex $rows 0]}}]]
  set x1 [tcl::mathfunc::min {*}[lmap line $columns {expr {$line >= $x1 ? $line : [lindex $columns end]}}]]
  set y1 [tcl::mathfunc::min {*}[lmap line $rows {expr {$line >= $y1 ? $line : [lindex $rows end]}}]]
  foreach bottom [lrange $rows 0 end-1] top [lrange $rows 1 end] {
    if {$bottom < $y0 || $top > $y1} continue
    set box [odb::Rect]
    $box init $x0 $bottom $x1 $top
    odb::dbGuide_create $net $m2 $m2 $box 0
  }
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {$left < $x0 || $right > $x1} continue
    set box [odb::Rect]
    $box init $left $y0 $right $y1
    odb::dbGuide_create $net $m3 $m3 $box 0
  }
  incr bridged
}
puts "eco: $bridged nets kept their guides and were bridged"

# Lift the late paths' repeated nets to M4 (budgets.tcl)
lift_strip_guides $strip_nets

# Route both sets of nets in detail
detailed_route -output_drc $reports/6_eco_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $reports/6_eco_antennas.rpt
puts "eco: [drt::detailed_route_num_drvs] violations left"

write_db $build/6_eco.odb
puts "eco: wrote $build/6_eco.odb"
