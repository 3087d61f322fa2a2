# Flat timing of the engine and its four slices

set root $::env(FLAT_ROOT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set parasitics $::env(FLAT_PARASITICS)
set bar [expr {[info exists ::env(FLAT_MIN_SLACK)] && $::env(FLAT_MIN_SLACK) ne "" ? $::env(FLAT_MIN_SLACK) : 0.0}]
set session ${mode}_$corner
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc $root/constraints/rs_engine.$mode.sdc

proc fail {reason} {
  puts "flat_timing: FAIL: $reason"
  exit 1
}

proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: $message"
  }
}

# Check the inputs
if {$mode ni {func shift} || $corner ni {ss ff}} {
  fail "mode $mode and corner $corner, want func or shift and ss or ff"
}
if {$parasitics ni {extracted estimated}} {
  fail "parasitics $parasitics, want extracted or estimated"
}
set inputs [list $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_ENGINE_SPEF) \
  $::env(FLAT_SLICE_SPEF) $::env(FLAT_MACRO_LIB) $sdc]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
file mkdir $out
puts "flat_timing: $mode mode at [string toupper $corner], $parasitics parasitics, bar $bar ps"

# Read one corner's cells and the register file's typical view
set corner_tag [dict get {ss SS ff FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
      OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    attempt "reading $file" {read_liberty $platform/asap7sc7p5t_$file}
  }
}
attempt "reading $::env(FLAT_MACRO_LIB)" {read_liberty $::env(FLAT_MACRO_LIB)}

# Link the engine with the slice's netlist in each instance
puts "flat_timing: reading $::env(FLAT_SLICE_NETLIST) and $::env(FLAT_ENGINE_NETLIST)"
attempt "reading the slice netlist" {read_verilog $::env(FLAT_SLICE_NETLIST)}
attempt "reading the engine netlist" {read_verilog $::env(FLAT_ENGINE_NETLIST)}
attempt "linking rs_engine" {link_design rs_engine}
foreach name $slices {
  set instance [get_cells -quiet $name]
  if {![llength $instance] || [get_property $instance ref_name] ne "rs_slice"
      || ![llength [get_cells -quiet $name/*]]} {
    fail "$name is not an rs_slice netlist instance"
  }
}

# Check that every leaf cell with pins has a Liberty cell
# Taps and fill have no pins and link as empty boxes.
set missing {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  if {[get_property $instance liberty_cell] eq "" && [llength [get_pins -quiet -of_objects $instance]]} {
    lappend missing [get_full_name $instance]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] cells without Liberty, first [lrange $missing 0 2]"
}
if {![llength [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64" *]]} {
  fail "no register file macro in the slices"
}

# Read the wires of each level, the slice's once for each instance
puts "flat_timing: reading $::env(FLAT_ENGINE_SPEF) and $::env(FLAT_SLICE_SPEF) four times"
attempt "reading the engine's parasitics" {read_spef $::env(FLAT_ENGINE_SPEF)}
foreach name $slices {
  attempt "reading the slice's parasitics into $name" {read_spef -path $name $::env(FLAT_SLICE_SPEF)}
}

# Read the engine's constraints for the mode
# Routed levels have their clock trees, so the SDC's port budgets count
# from the propagated mean arrival; placed levels are timed with ideal clocks.
if {$parasitics eq "extracted"} {
  set ::clock_tree_built 1
}
attempt "reading $sdc" {read_sdc $sdc}

# Check that the SDC's register file derate finds the macro's cell
set derated [get_lib_cells -quiet */fakeregfile_64x64]
if {![llength $derated]} {
  fail "the SDC's register file derate matches no Liberty cell"
}

# Lift the test enable's case analysis in shift mode
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so every gated register would go untimed. With test_mode free both of
# its values are timed, which covers the held one.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Check the annotation and the constraints
set annotation [file join $out $session.annotation.txt]
report_parasitic_annotation -report_unannotated > $annotation
set unannotated 0
foreach line [split [read [open $annotation]] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
puts "flat_timing: $unannotated loaded nets without parasitics"
set constraints [file join $out $session.check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $constraints
set unchecked [llength [regexp -all -inline -line {^\s*\S+$} [read [open $constraints]]]]
puts "flat_timing: $unchecked unclocked or unconstrained items (see $constraints)"

# Report setup and hold over the whole engine
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set mean [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]
puts [format "flat_timing: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "flat_timing: hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} > [file join $out $session.setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  > [file join $out $session.hold.rpt]

# Measure each slice port in each context
# A slice input is measured at the slice's own cells on its net, an output at
# the slice's driver, so every path through the port is counted. An output
# net that the slice also reads would count paths that stay inside, so it
# stops the check.
set groups {
  cmd_* {cmd_*}
  reset {reset}
  north_wr_valid {north_wr_valid}
  north_wr_data {north_wr_data*}
  north_rd_ready {north_rd_ready}
  north_rd_data {north_rd_data*}
  south_in_data {south_in_data*}
  south_in_valid {south_in_valid}
  south_out_data {south_out_data*}
  scan_in {scan_en test_mode scan_in*}
  scan_out {scan_out*}
}
proc group_of {port} {
  global groups
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}
proc extreme {side values} {
  set finite [lsearch -all -inline -not -regexp $values {INF}]
  if {![llength $finite]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$finite]
}

set table [open [file join $out $session.ports.tsv] w]
puts $table [join {mode corner instance port group direction setup_slack hold_slack arrival_late arrival_early required_late required_early period mean} "\t"]
set worst [dict create]
set measured 0
foreach name $slices {
  foreach hierarchy_pin [get_pins $name/*] {
    set port [string range [get_full_name $hierarchy_pin] [string length $name/] end]
    if {$port eq "clk"} {
      continue
    }
    set group [group_of $port]
    if {$group eq ""} {
      fail "slice port $port belongs to no budget group"
    }
    set direction [get_property $hierarchy_pin direction]
    set inside [get_pins -quiet -of_objects [get_nets -quiet $name/$port]]
    set leaves {}
    foreach pin $inside {
      if {[get_property $pin direction] eq ($direction eq "input" ? "input" : "output")} {
        lappend leaves $pin
      }
    }
    if {![llength $leaves]} {
      fail "$name/$port reaches no cell inside the slice"
    }
    if {$direction eq "output" && [llength $inside] != 1} {
      fail "$name/$port is also read inside the slice"
    }
    set setup {}
    set hold {}
    set late {}
    set early {}
    set required_late {}
    set required_early {}
    foreach pin $leaves {
      lappend setup [get_property $pin slack_max]
      lappend hold [get_property $pin slack_min]
      foreach edge {rise fall} {
        set arrival_max [get_property $pin arrival_max_$edge]
        set arrival_min [get_property $pin arrival_min_$edge]
        set slack_max [get_property $pin slack_max_$edge]
        set slack_min [get_property $pin slack_min_$edge]
        lappend late $arrival_max
        lappend early $arrival_min
        if {![string match *INF* "$arrival_max $slack_max"]} {
          lappend required_late [expr {$arrival_max + $slack_max}]
        }
        if {![string match *INF* "$arrival_min $slack_min"]} {
          lappend required_early [expr {$arrival_min - $slack_min}]
        }
      }
    }
    set row [list $mode $corner $name $port $group $direction [extreme min $setup] [extreme min $hold] \
      [extreme max $late] [extreme min $early] [extreme min $required_late] [extreme max $required_early] \
      $period $mean]
    puts $table [join $row "\t"]
    incr measured
    foreach {kind value} [list setup [lindex $row 6] hold [lindex $row 7]] {
      if {$value eq ""} {
        continue
      }
      set key [list $group $name $kind]
      if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
  }
}
close $table
puts "flat_timing: $measured slice ports measured in four contexts, written to $out/$session.ports.tsv"

# Print the worst slack of each port group in each context
puts [format "flat_timing: %-15s %-6s %16s %16s %16s %16s" group check {*}$slices]
foreach {group patterns} $groups {
  foreach kind {setup hold} {
    set cells {}
    foreach name $slices {
      lappend cells [expr {[dict exists $worst [list $group $name $kind]] ?
        [format %.1f [dict get $worst [list $group $name $kind]]] : "no path"}]
    }
    puts [format "flat_timing: %-15s %-6s %16s %16s %16s %16s" $group $kind {*}$cells]
  }
}

# Judge the session
set figure [expr {min($setup_wns, $hold_wns)}]
puts [format "flat_timing: FIGURE flat_slack_%s_ps %.1f" $session $figure]
set reasons {}
if {$setup_wns < $bar} {
  lappend reasons [format "setup WNS %.1f ps below %s ps" $setup_wns $bar]
}
if {$hold_wns < $bar} {
  lappend reasons [format "hold WNS %.1f ps below %s ps" $hold_wns $bar]
}
if {$unannotated} {
  lappend reasons "$unannotated loaded nets without parasitics"
}
if {$unchecked} {
  lappend reasons "$unchecked unclocked or unconstrained items"
}
if {[llength $reasons]} {
  fail [join $reasons ", "]
}
puts "flat_timing: PASS"
exit 0
