# Port budget terms from Liberty
# Run with sta. Gives the clock-to-output of a spine register, a BUFx4 into
# each wire's load and 0.4 r c L^2 of M6 wire: the latest at SS, the earliest at FF.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {L R} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_*.lib.gz]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
}

# Write the path: register, driver, wire, the slice's port buffer
set netlist [file join [pwd] budget_path.v]
set file [open $netlist w]
puts $file {module budget_path (clk, d, q);
  input clk, d;
  output q;
  wire launch, wire_end;
  SDFHx2_ASAP7_75t_L u_register (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(launch));
  BUFx4_ASAP7_75t_R u_driver (.A(launch), .Y(wire_end));
  BUFx2_ASAP7_75t_L u_receiver (.A(wire_end), .Y(q));
endmodule}
close $file
read_verilog $netlist
link_design budget_path
create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 20 [get_ports clk]
set_output_delay 0 -clock clk [get_ports q]

# M6 per micron, as the platform's layer RC gives it
set wire_ohm 11.8619
set wire_ff 0.176146

puts [format "%-6s %-12s %6s %9s %10s %8s %8s" corner wire um clock_q_ps driver_ps wire_ps sum_ps]
foreach {name length} {short_m5 10 near_slice 85 far_slice 200} {
  set_load [expr {$wire_ff * $length}] [get_nets wire_end]
  set wire_ps [expr {0.4 * $wire_ohm * $wire_ff * 1e-3 * $length * $length}]
  foreach corner {SS FF} {
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    set times {}
    foreach path [find_timing_paths -through [get_pins u_driver/Y] -path_delay $side -corner $corner \
                    -group_path_count 4 -endpoint_path_count 4] {
      foreach point [get_property $path points] {
        dict lappend times [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
    }
    set launch [tcl::mathfunc::$side {*}[dict get $times u_driver/A]]
    set arrival [tcl::mathfunc::$side {*}[dict get $times u_driver/Y]]
    puts [format "%-6s %-12s %6d %9.1f %10.1f %8.1f %8.1f" $corner $name $length \
      $launch [expr {$arrival - $launch}] $wire_ps [expr {$arrival + $wire_ps}]]
  }
}
