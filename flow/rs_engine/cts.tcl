# Engine clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/legalize.tcl

load_stage_corners $build/5_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_engine_dont_use

# Read each slice's mean insertion delay from its views
# The Liberty gives only the earliest and latest register (max_clock_tree_path
# is a delayed command register, 35 ps after the mean at SS in slice-route-7).
# Balanced on that, the slices' registers stood 25 to 43 ps before the spine's
# in flat timing of engine-route-4, and the port budgets count from the mean.
proc slice_insertion {corner} {
  global views
  set file [open $views/rs_slice_$corner.clock]
  set text [read $file]
  close $file
  if {![regexp {mean_insertion_ps\s+([0-9.]+)} $text -> value]} {
    error "cts: no mean_insertion_ps in rs_slice_$corner.clock"
  }
  return $value
}
set insertion_ss [slice_insertion ss]
set insertion_ff [slice_insertion ff]
puts "cts: slice mean insertion delay [format %.1f $insertion_ss] ps at SS, [format %.1f $insertion_ff] ps at FF"

# Take the slices off the clock
# The tree builder would put the four blocks on a macro tree of their own.
# They get a trunk in the north strip instead, timed against the spine.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set clock_net [[$block findBTerm clk] getNet]
foreach slice $slices {
  [[$block findInst $slice] findITerm clk] disconnect
}

# Clone each clock gate down to groups of flops
# The placement made the copies already, so this pass adds copies only where
# a group spread out, and moves each gate to the centre of its flops.
source [file dirname [info script]]/gate_copies.tcl
lassign [copy_clock_gates] gate_count copies
puts "cts: $gate_count clock gates, $copies copies added"

# Put the ungated flops behind leaf buffers in groups of the same size
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $iterm $x $y]
  }
}
set index 0
foreach group [bisect $flops 16] {
  set buffer [odb::dbInst_create $block $leaf_master "clock_leaf$index"]
  [$buffer findITerm A] connect $clock_net
  set net [odb::dbNet_create $block "clk_leaf$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach flop $group {
    [lindex $flop 0] disconnect
    [lindex $flop 0] connect $net
  }
  $buffer setLocation {*}[centre $group]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: [llength $flops] ungated flops behind $index leaf buffers"
global_connect
legalize

# Build the spine's trees, on clk down to the gate copies and leaves
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets {clk ring_clk} -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load
set ::clock_tree_built 1

# Place a trunk buffer
proc trunk_buffer {name master x y input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Lay the slices' trunk
# The trunk runs in the north strip from a root buffer by the clock pin,
# through repeaters at most 60 um apart, to a branch buffer midway between
# each pair of slices, and on to a driver over each slice's clock pin.
# Buffers carry most of its delay, so it scales across corners as the
# spine's tree does, and a detour in routing moves it little. Unrepeated,
# the west branch routed 34 ps slower than the east at FF (engine-route-2).
set repeat_length [expr {60.0 * $dbu}]
set trunk_master BUFx12f_ASAP7_75t_R
set strip_y [expr {[[[$block findInst u_slice0] getBBox] yMax] + 2 * 270}]
set clock_x [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_x xMin] + [$clock_x xMax]) / 2}]
set trunk_root [trunk_buffer clock_trunk_root $trunk_master $clock_x $strip_y $clock_net]

# Repeat a trunk segment and end it in a buffer at to_x
proc trunk_segment {name from_x to_x input_net} {
  global repeat_length trunk_master strip_y
  set count [expr {int(ceil(abs($to_x - $from_x) / $repeat_length))}]
  set net $input_net
  for {set index 1} {$index < $count} {incr index} {
    set x [expr {round($from_x + ($to_x - $from_x) * $index / double($count))}]
    set net [trunk_buffer ${name}_repeat$index $trunk_master $x $strip_y $net]
  }
  return [trunk_buffer $name $trunk_master $to_x $strip_y $net]
}

set pin_x {}
foreach slice $slices {
  set box [[[$block findInst $slice] findITerm clk] getBBox]
  dict set pin_x $slice [expr {([$box xMin] + [$box xMax]) / 2}]
}
set west_x [expr {([dict get $pin_x u_slice0] + [dict get $pin_x u_slice1]) / 2}]
set east_x [expr {([dict get $pin_x u_slice2] + [dict get $pin_x u_slice3]) / 2}]
set west_net [trunk_segment clock_trunk_west $clock_x $west_x $trunk_root]
set east_net [trunk_segment clock_trunk_east $clock_x $east_x $trunk_root]
foreach {slice net branch_x} [list u_slice0 $west_net $west_x u_slice1 $west_net $west_x \
    u_slice2 $east_net $east_x u_slice3 $east_net $east_x] {
  set slice_net [trunk_segment clock_trunk_$slice $branch_x [dict get $pin_x $slice] $net]
  [[$block findInst $slice] findITerm clk] connect $slice_net
}
set trunk_buffers 0
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} { incr trunk_buffers }
}
puts "cts: trunk of $trunk_buffers buffers, repeated every [expr {$repeat_length / $dbu}] um at most"
legalize

# Time the clocks as built, with the SDC's port delays at the mean arrival
set_propagated_clock [all_clocks]
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

# Report the slices' registers against the spine's mean arrival
proc slice_arrival {slice corner} {
  set pin [lindex [get_pins $slice/clk] 0]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}
proc report_slice_arrivals {label} {
  global slices insertion_ss insertion_ff
  set spine_ss [mean_clock_arrival clk ss]
  set spine_ff [mean_clock_arrival clk ff]
  puts "cts: $label spine mean arrival [format %.1f $spine_ss] ps at SS, [format %.1f $spine_ff] ps at FF"
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner {ss ff} {
    set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
    puts [format "cts: %s spine registers from %.1f to %.1f ps at %s" $label \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [string toupper $corner]]
  }
  set worst 0.0
  foreach slice $slices {
    set pin_ss [slice_arrival $slice ss]
    set pin_ff [slice_arrival $slice ff]
    set offset_ss [expr {$pin_ss + $insertion_ss - $spine_ss}]
    set offset_ff [expr {$pin_ff + $insertion_ff - $spine_ff}]
    puts [format "cts: %s %s clock pin %.1f ps SS, %.1f ps FF; registers %+.1f ps SS, %+.1f ps FF from the spine's mean" \
      $label $slice $pin_ss $pin_ff $offset_ss $offset_ff]
    set worst [expr {max($worst, abs($offset_ss), abs($offset_ff))}]
  }
  return $worst
}

report_slice_arrivals "trunk"

# Move an input pin behind a new delay buffer
proc delay_loads {name master iterms} {
  global block db
  set first [lindex $iterms 0]
  set net [$first getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

# Put the slices' registers at the spine's mean arrival at SS
# Buffers go ahead of the trunk's root while the slices are early, or ahead
# of the spine's root while they are late, until the slices stand within
# about half a buffer's delay. The slice's own tree keeps 0.72 of its SS
# delay at FF (slice-route-6), more than buffers do, so the spine's side is
# padded with SLVT buffers, which keep 0.67 (LVT 0.62), and the trunk is
# built of RVT buffers, which keep 0.56. With LVT on both sides the slices
# stood 18 ps later than the spine's mean at FF when matched at SS.
proc mean_slice_offsets {} {
  global slices insertion_ss insertion_ff
  set spine_ss [mean_clock_arrival clk ss]
  set spine_ff [mean_clock_arrival clk ff]
  set total_ss 0.0
  set total_ff 0.0
  foreach slice $slices {
    set total_ss [expr {$total_ss + [slice_arrival $slice ss] + $insertion_ss - $spine_ss}]
    set total_ff [expr {$total_ff + [slice_arrival $slice ff] + $insertion_ff - $spine_ff}]
  }
  return [list [expr {$total_ss / [llength $slices]}] [expr {$total_ff / [llength $slices]}]]
}
set step 0
set pad_master BUFx12f_ASAP7_75t_SL

# The clock port's loads that lead to the spine, not to the trunk
proc spine_loads {} {
  global clock_net
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
# Take the newest padding buffer off the spine's side
proc remove_spine_delay {} {
  global block
  set newest ""
  set newest_index -1
  foreach inst [$block getInsts] {
    if {[regexp {^clock_spine_delay([0-9]+)$} [$inst getName] -> index] && $index > $newest_index} {
      set newest $inst
      set newest_index $index
    }
  }
  if {$newest eq ""} {
    return 0
  }
  set input [[$newest findITerm A] getNet]
  set output [[$newest findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $newest} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $newest
  odb::dbNet_destroy $output
  return 1
}

# Match by whole buffers
# The first buffer ahead of the spine moves the slices by less than a chained
# one, as it also unloads the clock port's driver: 9.5 ps against about 13 ps
# in engine-route-3, where a jump sized from the first overshot by 77 ps and
# raised the spine's insertion from 408 to 531 ps at SS. Jumps are sized from
# the last step, go 80% of the way, and an overshoot on the spine's side is
# taken back off the spine rather than padded on the trunk.
proc match_at_ss {} {
  global step block pad_master
  set offset [lindex [mean_slice_offsets] 0]
  set pad_delay ""
  set rounds 0
  while {abs($offset) > 10.0 && $rounds < 30} {
    incr rounds
    set count 1
    if {$pad_delay ne "" && $pad_delay > 1.0} {
      set count [expr {max(1, int(0.8 * abs($offset) / $pad_delay))}]
    }
    set done 0
    for {set index 0} {$index < $count} {incr index} {
      if {$offset > 0} {
        incr step
        delay_loads clock_spine_delay$step $pad_master [spine_loads]
      } elseif {[remove_spine_delay]} {
      } else {
        incr step
        delay_loads clock_trunk_delay$step $pad_master [list [[$block findInst clock_trunk_root] findITerm A]]
      }
      incr done
    }
    legalize
    estimate_parasitics -placement
    set next [lindex [mean_slice_offsets] 0]
    puts [format "cts: %d delay buffers move the slices from %+.1f to %+.1f ps at SS" $done $offset $next]
    set pad_delay [expr {abs($offset - $next) / $done}]
    if {abs($next) >= abs($offset) && $done == 1} {
      puts "cts: stopping, one buffer overshot"
      break
    }
    set offset $next
  }
}
match_at_ss

# Trim the difference between the corners
# Where the slices still stand later at FF than at SS, the trunk's repeaters
# are swapped to a slower RVT size in west and east pairs, and where they
# stand earlier, the spine's padding to RVT. SS is matched again after each
# swap.
set trunk_pairs {}
for {set index 1} {[$block findInst clock_trunk_west_repeat$index] ne "NULL"} {incr index} {
  lappend trunk_pairs [list clock_trunk_west_repeat$index clock_trunk_east_repeat$index]
}
lappend trunk_pairs {clock_trunk_west clock_trunk_east} {clock_trunk_root}
set trims 0
lassign [mean_slice_offsets] offset_ss offset_ff
while {abs($offset_ff - $offset_ss) > 4.0 && $trims < 12} {
  if {$offset_ff > $offset_ss} {
    if {![llength $trunk_pairs]} break
    set names [lindex $trunk_pairs 0]
    set trunk_pairs [lrange $trunk_pairs 1 end]
    set master BUFx8_ASAP7_75t_R
  } else {
    set names {}
    foreach inst [$block getInsts] {
      if {[string match clock_spine_delay* [$inst getName]] && [[$inst getMaster] getName] eq $pad_master} {
        set names [list [$inst getName]]
        break
      }
    }
    if {![llength $names]} break
    set master BUFx12f_ASAP7_75t_R
  }
  foreach name $names { [$block findInst $name] swapMaster [$db findMaster $master] }
  estimate_parasitics -placement
  match_at_ss
  set previous [expr {$offset_ff - $offset_ss}]
  lassign [mean_slice_offsets] offset_ss offset_ff
  puts [format "cts: %s to %s moves the slices' FF less SS offset from %+.1f to %+.1f ps" \
    [join $names " and "] $master $previous [expr {$offset_ff - $offset_ss}]]
  incr trims
  if {abs($offset_ff - $offset_ss) >= abs($previous)} break
}
set worst_offset [report_slice_arrivals "matched"]

# Tune the last few ps by cell choice
# The match above leaves up to half a delay buffer. Where a slice still
# stands more than 5 ps off, one more buffer ahead of the spine leaves the
# slices early, the first padding buffer is chosen for the least offset of
# any slice, and the driver over each slice's clock pin, slower as it is
# smaller or RVT, for the least offset of its own slice at either corner. The
# wires are estimated again for each cell tried.
proc slice_offset {slice} {
  global insertion_ss insertion_ff
  estimate_parasitics -placement
  set spine_ss [mean_clock_arrival clk ss]
  set spine_ff [mean_clock_arrival clk ff]
  return [expr {max(abs([slice_arrival $slice ss] + $insertion_ss - $spine_ss),
    abs([slice_arrival $slice ff] + $insertion_ff - $spine_ff))}]
}
proc worst_slice_offset {} {
  global slices insertion_ss insertion_ff
  estimate_parasitics -placement
  set spine_ss [mean_clock_arrival clk ss]
  set spine_ff [mean_clock_arrival clk ff]
  set worst 0.0
  foreach slice $slices {
    set worst [expr {max($worst, abs([slice_arrival $slice ss] + $insertion_ss - $spine_ss),
      abs([slice_arrival $slice ff] + $insertion_ff - $spine_ff))}]
  }
  return $worst
}

# Choose the cell of one instance from masters, for the least cost
proc choose_cell {inst masters cost} {
  global db
  set best [[$inst getMaster] getName]
  set best_cost [{*}$cost]
  foreach master $masters {
    if {$master eq $best} continue
    $inst swapMaster [$db findMaster $master]
    set trial [{*}$cost]
    if {$trial < $best_cost} {
      set best $master
      set best_cost $trial
    }
  }
  $inst swapMaster [$db findMaster $best]
  puts [format "cts: %s %s, within %.1f ps" [$inst getName] $best $best_cost]
}

if {$worst_offset > 5.0} {
  set started [clock seconds]
  if {[lindex [mean_slice_offsets] 0] > 0} {
    incr step
    delay_loads clock_spine_delay$step $pad_master [spine_loads]
    legalize
  }
  foreach name {clock_spine_delay1 clock_trunk_delay1} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      choose_cell $inst {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_L} \
        worst_slice_offset
    }
  }
  foreach slice $slices {
    choose_cell [$block findInst clock_trunk_$slice] \
      {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R} \
      [list slice_offset $slice]
  }
  puts "cts: cell choice took [expr {[clock seconds] - $started}] s"
}
legalize
estimate_parasitics -placement
set worst_offset [report_slice_arrivals "sized"]
if {$worst_offset > 5.0} {
  puts [format "cts: a slice's registers stand %.1f ps from the spine's mean, more than 5" $worst_offset]
}

write_db $build/6_cts_tree.odb


# Read the SDC again against the matched tree
estimate_parasitics -placement
read_sdc $::env(ENGINE_SDC)

# Repair the top's wires into the slices
# A slice's view models its pins' input slew only coarsely, and flat timing
# of the placed levels put 208 ps into the far slice's port buffer behind an
# unrepeated wire, so long wires are repeated every 100 um.
# The resizer skips nets held by case analysis, and test_mode now reaches
# every clock gate copy, so the case analysis is lifted for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Size each slice's reset delay chain
# The slice's reset budget asks for 90 ps after the mean arrival at FF, and
# the register and its gate alone give about 40 ps by the near slices. A
# fixed chain of five buffers also went to the far slices, whose wire already
# gives most of it, and put the reset into u_slice3 at 527 ps at SS against
# 380 (engine-route-3). Each chain now grows one buffer at a time between the
# register and the gate until the pin's earliest arrival at FF is 100 ps
# after the spine's mean, with 10 ps kept for the tree's skew. The wire to
# the pin is repaired first, since unrepeated it alone gave 245 ps at SS.
proc reset_gate_pin {index} {
  global block
  set cells {}
  set register ""
  foreach inst [$block getInsts] {
    if {[string match u_spine.u_slice_reset$index/* [$inst getName]]} {
      lappend cells $inst
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        set register $inst
      }
    }
  }
  if {$register eq ""} {
    error "cts: no register in u_spine.u_slice_reset$index"
  }
  set nets {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {$inst in $cells} {
        return [list [$inst getName]/[[$load getMTerm] getName] $inst]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "cts: no gate behind the u_slice_reset$index register"
}
set reset_target [expr {[mean_clock_arrival clk ff] + 100.0}]
foreach index {0 1 2 3} {
  lassign [reset_gate_pin $index] gate_pin gate
  lassign [$gate getLocation] gate_x gate_y
  set count 0
  while {1} {
    estimate_parasitics -placement
    set fast [data_arrival u_slice$index/reset min ff]
    if {$fast >= $reset_target || $count >= 8} break
    set net_name [get_full_name [get_nets -of_objects [get_pins $gate_pin]]]
    insert_buffer -net $net_name -load_pins [get_pins $gate_pin] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] -buffer_name reset_delay$index
    incr count
  }
  set slow [data_arrival u_slice$index/reset max ss]
  puts [format "cts: u_slice%d reset chain of %d buffers, %.1f ps at FF (target %.1f), %.1f ps at SS" \
    $index $count $fast $reset_target $slow]
}
legalize

# Repair setup at SS, then hold at FF
# Hold keeps 5 ps, which flat timing of the slices across both levels needs.
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 5
repair_slice_minimums 10 1
legalize
check_placement -verbose
global_connect
write_db $build/6_cts.odb
puts "cts: wrote $build/6_cts.odb"

# Report timing with the tree
estimate_parasitics -placement
report_slice_arrivals "repaired"
report_clock_skew
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner ff -format full_clock_expanded > $reports/6_cts_hold.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
