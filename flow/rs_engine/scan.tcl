# Spine scan chains

source [file dirname [info script]]/setup.tcl

load_stage $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Find the spine's flops and their clock domains
# Synchronizer stages stay out of the chains, so that no chain starts or ends
# on the first stage of a crossing. They sit in cell_sync instances, whose
# names end in "sync" by the RTL's naming rule.
set core_flops {}
set ring_flops {}
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} $master -> drive vt]} {
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend skipped [$inst getName]
    }
    continue
  }
  if {[regexp {(^|\.)u_[A-Za-z0-9_]*sync\.} [$inst getName]]} {
    lappend skipped [$inst getName]
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  switch -- $root {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan: [$inst getName] has no clock port behind it ($root)" }
  }
}
puts "scan: [llength $core_flops] core flops, [llength $ring_flops] ring flops,\
  [llength $skipped] left out"
foreach name [lsort $skipped] {
  puts "scan: left out $name"
}

# Replace each flop by its scan twin
# SDFH keeps D, CLK and QN and adds SE and SI. swapMaster refuses a master
# with more pins, so the flop is rebuilt under its own name on the same nets.
proc scan_twin {inst} {
  global block db
  regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}
set core_flops [lmap inst $core_flops {scan_twin $inst}]
set ring_flops [lmap inst $ring_flops {scan_twin $inst}]

# Place roughly to order the chains by location
set_engine_dont_use
place_fenced [spine_cells] -skip_io -density 0.60

# Order flops in bands from north to south, alternating east and west
proc snake_order {flops} {
  set band_height 2700
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {-($y / $band_height)}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch one chain from its scan_in port to its scan_out port
# SDFH has only QN, so every stage inverts the shifted data, and the test
# patterns must allow for it. The scan_out port leaves its tie cell and moves
# onto the last flop's output net.
set scan_enable [[$block findBTerm scan_en] getNet]
proc stitch {index flops} {
  global block scan_enable
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in
  foreach inst $flops {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  puts "scan: chain $index has [llength $flops] flops"
}

set core_order [snake_order $core_flops]
set chain_length [expr {int(ceil([llength $core_order] / 3.0))}]
foreach index {8 9 10} {
  set first [expr {($index - 8) * $chain_length}]
  stitch $index [lrange $core_order $first [expr {$first + $chain_length - 1}]]
}
stitch 11 [snake_order $ring_flops]

global_connect
write_db $build/4_scan.odb
puts "scan: wrote $build/4_scan.odb"
