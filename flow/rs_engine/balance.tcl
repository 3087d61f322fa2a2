# Slice clock balance on extracted wires

# Read the slices' mean insertion delay from their views
proc balance_insertion {corner} {
  global views
  set file [open $views/rs_slice_$corner.clock]
  set text [read $file]
  close $file
  if {![regexp {mean_insertion_ps\s+([0-9.]+)} $text -> value]} {
    error "balance: no mean_insertion_ps in rs_slice_$corner.clock"
  }
  return $value
}

# Give each slice's registers against the spine's mean, at SS and FF
# The spine's means may be passed in when a trial cannot move them.
proc balance_offsets {{spine {}}} {
  global balance_insert
  if {[llength $spine]} {
    # Bring the arrivals up to date, as mean_clock_arrival does
    sta::worst_slack_cmd max
    lassign $spine spine_ss spine_ff
  } else {
    set spine_ss [mean_clock_arrival clk ss]
    set spine_ff [mean_clock_arrival clk ff]
  }
  set offsets {}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set pin [lindex [get_pins $slice/clk] 0]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set ss [expr {[sta::time_sta_ui [dict get $times clk ss]] + [dict get $balance_insert ss] - $spine_ss}]
    set ff [expr {[sta::time_sta_ui [dict get $times clk ff]] + [dict get $balance_insert ff] - $spine_ff}]
    dict set offsets $slice [list $ss $ff]
  }
  return $offsets
}

proc balance_report {label offsets} {
  set text {}
  dict for {slice pair} $offsets {
    lappend text [format "%s %+.1f/%+.1f" $slice {*}$pair]
  }
  puts "balance: $label, registers from the spine's mean at SS/FF: [join $text {, }]"
}

# Swap one cell to another master, or back
proc balance_swap {inst master} {
  set target [[ord::get_db] findMaster $master]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  return 1
}

proc balance_flavor_of {inst} {
  regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}

proc balance_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Measure the spine's mean arrival at SS and FF in one pass
proc balance_spine {} {
  lassign [::clock_arrival::measure clk] name pins means
  return [list [sta::time_sta_ui [dict get $means ss]] [sta::time_sta_ui [dict get $means ff]]]
}

# Balance the slices by the size and flavor of their drivers and the padding
# The tree matched the slices at placement; the routed trunk differs from the
# estimate by side, and the corners differ too. In engine-route-5 to -8 a
# flavor swap alone could not help: the slices' registers stood 5.4 to 8.9 ps
# earlier against the spine at FF than at SS, and every flavor swap of a
# trunk or padding cell moves SS 2.6 to 3.6 times as far as FF. A smaller
# driver over a slice's pin, or an SLVT one, moves its slice with other
# ratios, and a padding buffer resized within SLVT moves FF further than SS
# (the first one from BUFx6f to BUFx12f: 0.3 ps at SS, 0.7 at FF on
# engine-route-8's wires).
# A greedy search by single swaps stopped at 5.5 ps in a probe on those
# wires, where two slices stood worst at once, so the swaps are chosen
# together:
# - each driver over a slice's clock pin is tried in BUFx2, BUFx3, BUFx4 and
#   BUFx5 of every flavor; it moves its own slice alone;
# - the padding buffers are grouped by master, and the first of each group
#   is tried in BUFx6f and BUFx12f of every flavor; it moves the spine's
#   means alone, and k buffers of a group move them k times as far;
# - every choice of a new master and a count for each group is combined
#   with the best driver for each slice, and the one with the least worst
#   offset is kept, with 0.05 ps charged for each changed cell and at most
#   8 padding buffers changed in a pass.
# The choice is applied and measured again, and kept only if the worst
# offset falls by 0.3 ps or more; a second pass starts from it. Resized cells
# are legalized and their nets routed again by the ECO, as for its own sizing.
proc balance_worst {offsets} {
  set worst 0.0
  dict for {slice pair} $offsets {
    foreach value $pair {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

proc balance_slices {} {
  global balance_insert
  set block [ord::get_db_block]
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
  dict set balance_insert ss [balance_insertion ss]
  dict set balance_insert ff [balance_insertion ff]
  set spine [balance_spine]
  set offsets [balance_offsets $spine]
  balance_report "before" $offsets
  set worst [balance_worst $offsets]
  set start {}
  foreach inst [$block getInsts] {
    if {[regexp {^(clock_trunk_u_slice[0-3]|clock_spine_delay[0-9]+)$} [$inst getName]]} {
      dict set start [$inst getName] [[$inst getMaster] getName]
    }
  }
  set driver_masters {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5} {
    foreach flavor {L R SL} {
      lappend driver_masters ${size}_ASAP7_75t_$flavor
    }
  }
  set padding_masters {}
  foreach size {BUFx6f BUFx12f} {
    foreach flavor {L R SL} {
      lappend padding_masters ${size}_ASAP7_75t_$flavor
    }
  }
  for {set pass 1} {$pass <= 2 && $worst > 3.0} {incr pass} {
    # Each driver's choices, as the move of its own slice
    set drivers {}
    foreach slice $slices {
      set inst [$block findInst clock_trunk_$slice]
      set current [[$inst getMaster] getName]
      set choices [list [list $current 0.0 0.0 0]]
      lassign [dict get $offsets $slice] base_ss base_ff
      foreach master $driver_masters {
        if {$master eq $current || ![balance_swap $inst $master]} continue
        lassign [dict get [balance_offsets $spine] $slice] ss ff
        lappend choices [list $master [expr {$ss - $base_ss}] [expr {$ff - $base_ff}] 1]
        balance_swap $inst $current
      }
      dict set drivers $slice $choices
    }
    # Each padding group's choices, as the move of the spine's means
    set groups {}
    foreach inst [$block getInsts] {
      if {[string match clock_spine_delay* [$inst getName]]} {
        dict lappend groups [[$inst getMaster] getName] [$inst getName]
      }
    }
    set group_choices {}
    lassign $spine spine_ss spine_ff
    dict for {current names} $groups {
      set names [lsort -dictionary $names]
      dict set groups $current $names
      set inst [$block findInst [lindex $names 0]]
      set choices [list [list $current 0 0.0 0.0]]
      foreach master $padding_masters {
        if {$master eq $current || ![balance_swap $inst $master]} continue
        lassign [balance_spine] ss ff
        balance_swap $inst $current
        for {set count 1} {$count <= [llength $names]} {incr count} {
          lappend choices [list $master $count [expr {$count * ($ss - $spine_ss)}] [expr {$count * ($ff - $spine_ff)}]]
        }
      }
      dict set group_choices $current $choices
    }
    # Every combination of the groups' choices, each with its best drivers
    set combinations {{{} 0.0 0.0 0}}
    dict for {group choices} $group_choices {
      set next {}
      foreach combination $combinations {
        lassign $combination picks move_ss move_ff cells
        foreach choice $choices {
          lassign $choice master count ss ff
          if {$cells + $count > 8} continue
          lappend next [list [concat $picks [list [list $group $master $count]]] \
            [expr {$move_ss + $ss}] [expr {$move_ff + $ff}] [expr {$cells + $count}]]
        }
      }
      set combinations $next
    }
    set best_score [expr {$worst - 0.3}]
    set best {}
    foreach combination $combinations {
      lassign $combination picks move_ss move_ff cells
      set combination_worst 0.0
      set chosen {}
      foreach slice $slices {
        lassign [dict get $offsets $slice] base_ss base_ff
        set slice_best ""
        foreach choice [dict get $drivers $slice] {
          lassign $choice master ss ff swap
          set value [expr {max(abs($base_ss + $ss - $move_ss), abs($base_ff + $ff - $move_ff))}]
          set score [expr {$value + 0.05 * $swap}]
          if {$slice_best eq "" || $score < [lindex $slice_best 0]} {
            set slice_best [list $score $value $master $swap]
          }
        }
        set combination_worst [expr {max($combination_worst, [lindex $slice_best 1])}]
        incr cells [lindex $slice_best 3]
        lappend chosen $slice [lindex $slice_best 2]
      }
      set score [expr {$combination_worst + 0.05 * $cells}]
      if {$score < $best_score} {
        set best_score $score
        set best [list $picks $chosen $combination_worst]
      }
    }
    if {![llength $best]} {
      puts [format "balance: pass %d found no choice that gains 0.3 ps on %.1f ps" $pass $worst]
      break
    }
    # Apply the choice, and keep it only if it holds when measured
    lassign $best picks chosen predicted
    set undo {}
    foreach pick $picks {
      lassign $pick group master count
      foreach name [lrange [dict get $groups $group] 0 [expr {$count - 1}]] {
        set inst [$block findInst $name]
        lappend undo $name [[$inst getMaster] getName]
        balance_swap $inst $master
        puts "balance: pass $pass, $name from $group to $master"
      }
    }
    foreach {slice master} $chosen {
      set inst [$block findInst clock_trunk_$slice]
      set current [[$inst getMaster] getName]
      if {$master eq $current} continue
      lappend undo clock_trunk_$slice $current
      balance_swap $inst $master
      puts "balance: pass $pass, clock_trunk_$slice from $current to $master"
    }
    set spine [balance_spine]
    set measured [balance_offsets $spine]
    set measured_worst [balance_worst $measured]
    puts [format "balance: pass %d predicted %.1f ps, measured %.1f ps" $pass $predicted $measured_worst]
    if {$measured_worst > $worst - 0.3} {
      foreach {name master} $undo {
        balance_swap [$block findInst $name] $master
      }
      set spine [balance_spine]
      puts "balance: pass $pass taken back"
      break
    }
    set offsets $measured
    set worst $measured_worst
  }
  set changed 0
  dict for {name master} $start {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne $master} {
      incr changed
      puts "balance: $name $master to $now"
    }
  }
  set offsets [balance_offsets $spine]
  balance_report "after $changed cells changed" $offsets
  return $changed
}
