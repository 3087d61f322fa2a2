# Scan flush netlist and chain order

set database $::env(SCAN_DB)
set out $::env(SCAN_OUT)
file mkdir $out

puts "scan_flush: reading $database"
read_db $database
set block [ord::get_db_block]
set top [$block getName]

# Write the netlist without the cells that have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$top.v
puts "scan_flush: wrote $out/$top.v"

# Read the chains of the hardened block, if this level has one
# Each line of a chain file is "chain INDEX LENGTH PARITY" or
# "flop INDEX POSITION PARITY PATH"; a parity counts the inversions from the
# chain's scan_in port to the flop's SI pin, or to scan_out.
set block_parity {}
set block_flops {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  set file [open $::env(SCAN_BLOCK_CHAINS)]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\d+) ([01])$} $line -> chain length parity]} {
      dict set block_parity $chain $parity
    } elseif {[regexp {^flop (\d+) (\d+) ([01]) (.+)$} $line -> chain position parity name]} {
      dict lappend block_flops $chain [list $name $parity]
    }
  }
  close $file
  puts "scan_flush: read [dict size $block_parity] chains of the block from $::env(SCAN_BLOCK_CHAINS)"
}

# Find the scan stages that a net reaches through buffers and inverters
# A repair buffer tree can also feed functional logic, so only buffers and
# inverters are followed, and a link must reach exactly one stage: an SI pin,
# a block's scan_in pin or a scan_out port.
proc next_stages {net parity} {
  set stages {}
  set frontier [list [list $net $parity]]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set further {}
    foreach item $frontier {
      lassign $item net parity
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
          lappend stages [list port [$bterm getName] $parity]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend stages [list flop $inst $parity]
        } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
          lappend stages [list block $inst $bit $parity]
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
          set flip [string match INV* [$master getName]]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [list [$output getNet] [expr {$parity ^ $flip}]]
            }
          }
        }
      }
    }
    set frontier $further
  }
  return $stages
}

# Name a flop as Verilog does, for the bench's probes
# Only a slice instance is a level of hierarchy in the written netlists. A
# slash elsewhere, as in a kept block of the spine, is part of one flat name.
proc verilog_name {path} {
  set path [string map {\\ {}} $path]
  if {[regexp {^(u_slice[0-3])/(.*)$} $path -> instance rest]} {
    set names [list $instance $rest]
  } else {
    set names [list $path]
  }
  set parts {}
  foreach part $names {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $part]} {
      lappend parts $part
    } else {
      lappend parts "\\$part "
    }
  }
  return [join $parts .]
}

# Trace every chain from its scan_in port
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set chains_file [open $out/chains.txt w]
set on_chain {}
set broken 0
set lengths {}
set parities {}
set probes {}
set probe_parities {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parity 0
  set flops {}
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "an unconnected pin"
      break
    }
    set stages [next_stages $net $parity]
    if {[llength $stages] != 1} {
      set end "[llength $stages] stages behind net [$net getName]"
      break
    }
    set stage [lindex $stages 0]
    switch -- [lindex $stage 0] {
      port {
        set end [lindex $stage 1]
        set parity [lindex $stage 2]
      }
      flop {
        set inst [lindex $stage 1]
        set name [$inst getName]
        if {[dict exists $on_chain $name]} {
          set end "$name a second time"
          break
        }
        dict set on_chain $name $chain
        lappend flops [list $name [lindex $stage 2]]
        set net [[$inst findITerm QN] getNet]
        set parity [expr {[lindex $stage 2] ^ 1}]
      }
      block {
        lassign $stage - inst bit parity
        if {![dict exists $block_parity $bit]} {
          set end "[$inst getName] chain $bit, which the block chain file lacks"
          break
        }
        foreach flop [dict get $block_flops $bit] {
          lassign $flop path inner
          set name "[$inst getName]/$path"
          dict set on_chain $name $chain
          lappend flops [list $name [expr {$parity ^ $inner}]]
        }
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        set parity [expr {$parity ^ [dict get $block_parity $bit]}]
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "scan_flush: chain $chain is broken after [llength $flops] flops: it reaches $end"
    incr broken
    continue
  }
  puts "scan_flush: chain $chain has [llength $flops] flops, scan_out parity $parity"
  puts $chains_file "chain $chain [llength $flops] $parity"
  lappend lengths [llength $flops]
  lappend parities $parity
  set position 0
  foreach flop $flops {
    lassign $flop name inner
    puts $chains_file "flop $chain [incr position] $inner $name"
    lappend probes [verilog_name $name]
    lappend probe_parities $inner
  }
}
close $chains_file

# Count the scan flops that no chain holds
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    if {$missing < 5} {
      puts "scan_flush: [$inst getName] is on no chain"
    }
    incr missing
  }
}
puts "scan_flush: $chain_count chains, [dict size $on_chain] flops on them, $missing scan flops on none"
if {$broken || $missing || !$chain_count} {
  puts "scan_flush: trace FAIL"
  exit 1
}
puts "scan_flush: wrote $out/chains.txt"

# Write the bench's chain table and flop probes
# A probe reads the QN pin of a flop by its hierarchical name, so that the
# bench can check every position of every chain once the pattern fills it.
set include [open $out/scan_flush_chains.vh w]
puts $include "// Chains of $top, written by scan_flush.tcl from $database"
puts $include "localparam CHAINS = $chain_count;"
puts $include "localparam PROBES = [llength $probes];"
puts $include "localparam LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $include "integer chain_length \[0:CHAINS-1\];"
puts $include "integer chain_start \[0:CHAINS-1\];"
puts $include "reg chain_parity \[0:CHAINS-1\];"
puts $include "reg probe_parity \[0:PROBES-1\];"
puts $include "initial begin"
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $include "  chain_length\[$chain\] = [lindex $lengths $chain];"
  puts $include "  chain_start\[$chain\] = $start;"
  puts $include "  chain_parity\[$chain\] = [lindex $parities $chain];"
  incr start [lindex $lengths $chain]
}
set index 0
foreach parity $probe_parities {
  puts $include "  probe_parity\[$index\] = $parity;"
  incr index
}
puts $include "end"
puts $include "wire \[PROBES-1:0\] probe;"
set index 0
foreach probe $probes {
  puts $include "assign probe\[$index\] = dut.$probe.QN;"
  incr index
}
close $include
puts "scan_flush: wrote $out/scan_flush_chains.vh with [llength $probes] probes"
