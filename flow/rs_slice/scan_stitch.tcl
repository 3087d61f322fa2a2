# Scan chain stitching

# Chain 0 takes the west half of the flops and chain 1 the east half, both in
# the clk domain. Each runs from its scan_in pin in the middle of the north
# edge through an even number of vertical strips, down one and up the next,
# so that it ends by its scan_out pin at its own end of the edge. The SDFH
# has only QN, so each chain inverts at every flop.
set clock_net [[$block findBTerm clk] getNet]

# Collect scan flops, and check that they all hang off clk
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne $clock_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
        || [[[$driver getInst] findITerm CLK] getNet] ne $clock_net} {
      error "scan: [$inst getName] is not clocked from clk"
    }
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}

# Split at the median x
set flops [lsort -integer -index 0 $flops]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set strip_target [expr {4.0 * [$block getDefUnits]}]

for {set chain 0} {$chain < 2} {incr chain} {
  set members [lindex $chains $chain]

  # Cut the half into an even number of strips, counted from the middle
  set xs [lmap flop $members {lindex $flop 0}]
  set inner [expr {$chain == 0 ? [tcl::mathfunc::max {*}$xs] : [tcl::mathfunc::min {*}$xs]}]
  set outer [expr {$chain == 0 ? [tcl::mathfunc::min {*}$xs] : [tcl::mathfunc::max {*}$xs]}]
  set span [expr {abs($outer - $inner) + 1}]
  set strips [expr {max(2, 2 * round($span / (2 * $strip_target)))}]
  set strip_width [expr {double($span) / $strips}]

  # Order by strip, then down or up within the strip
  set keyed {}
  foreach flop $members {
    lassign $flop x y inst
    set strip [expr {min($strips - 1, int(abs($x - $inner) / $strip_width))}]
    set height [expr {$strip % 2 == 0 ? -$y : $y}]
    lappend keyed [list $strip $height $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # Link the flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Move scan_out off the RTL's constant onto the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  puts "scan: chain $chain has [llength $ordered] flops in $strips strips"
}

# Remove the cells that drove the old constant and now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [$net isSpecial]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$driver getMaster] getName]]} continue
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts "scan: removed $removed cells left without loads"
