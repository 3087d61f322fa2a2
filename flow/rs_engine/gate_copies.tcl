# Clock gate copies, one for each group of at most 16 nearby flops

# Split a list of {iterm x y} into groups of at most limit flops and 20 um
# of half perimeter, by recursive bisection
proc bisect {flops limit} {
  global dbu
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $flops] <= $limit && $x_span + $y_span <= 20 * $dbu} {
    return [list $flops]
  }
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect [lrange $sorted $half end] $limit]]
}

proc centre {group} {
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Clone each clock gate down to groups of flops
# A first tree split the spine's 260 clock gates onto a tree of their own,
# one level shorter than the flops' tree, and setup fell from -3.5 ps at
# placement to -142 ps. Each gated bank is cut into groups of at most 16
# flops, each driven straight from its own copy of the gate, so that every
# flop sits one leaf driver below the tree.
# The placement makes the copies from the rough placement of the scan stage,
# so that global placement finds room for them; the clock tree stage runs the
# same pass on the placed flops. Returns the gate count and the copies added.
proc copy_clock_gates {} {
  global block db dbu
  set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set flops {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend flops [list $iterm $x $y]
    }
    $gate swapMaster $gate_master
    set index 0
    foreach group [bisect $flops 16] {
      lassign [centre $group] x y
      if {$index == 0} {
        $gate setLocation $x $y
      } else {
        # A copy made by an earlier pass may hold the name already
        set suffix $index
        while {[$block findInst "[$gate getName]_leaf$suffix"] ne "NULL"
               || [$block findNet "[$gated_net getName]_leaf$suffix"] ne "NULL"} {
          incr suffix
        }
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$suffix"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_leaf$suffix"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach flop $group {
          [lindex $flop 0] disconnect
          [lindex $flop 0] connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
  }
  return [list [llength $gates] $copies]
}
