# rs_slice hand-off views, one corner a session

set build $::env(SLICE_BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
file mkdir $views
read_db $build/6_final.odb

# Read this corner's Liberty alone
# With several corners loaded, a view gets the slow corner's clock to
# output. The register files have a typical view only, and the clock tree
# has SLVT buffers and clock gates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt {L R} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib
read_liberty $::env(PLATFORM_COPY)/fakeregfile_64x64.lib

# Read the functional SDC with the clock port undriven
# write_timing_model counts the clock port's driving cell into every arc, so
# a copy of the SDC drives the data inputs only. The SPEF is read again after
# it, since a load set after the parasitics is timed wrongly until then.
set sdc [open $::env(SLICE_ROOT)/constraints/rs_slice.func.sdc]
set text [read $sdc]
close $sdc
set driver_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]}
if {[string first $driver_line $text] < 0} { error "views: the driver line is not in rs_slice.func.sdc" }
set text [string map [list $driver_line {set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]}] $text]
set view_sdc $views/rs_slice_views_$corner.sdc
set sdc [open $view_sdc w]
puts -nonewline $sdc $text
close $sdc

set ::clock_tree_built 1
read_spef $build/6_final.spef
read_sdc $view_sdc
read_spef $build/6_final.spef
file delete $view_sdc

# Report the slice alone at this corner
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts [format "views: %s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk]]

# Write the registers' mean clock arrival from the clock pin
# The timing model gives only the earliest and latest register, and the
# latest is a command register delayed on purpose. The engine balances its
# spine against this mean, which the port budgets count from.
set clock_file [open $views/rs_slice_$corner.clock w]
puts $clock_file [format "mean_insertion_ps %.1f" [mean_clock_arrival clk]]
close $clock_file

# Write the constraints as read for the timing models, with the reference
# register named, from the slow session
# They come from the copy without the clock port's driving cell, so the
# name says that they belong to the timing views and are not the slice's
# constraint set (rs_slice.func.sdc and rs_slice.shift.sdc are).
if {$corner eq "ss"} {
  write_sdc -no_timestamp $views/rs_slice.timing_views.sdc
  puts "views: wrote $views/rs_slice.timing_views.sdc"
}

# Write the timing model without derates, which the engine applies to the
# slice's arcs itself
unset_timing_derate
write_timing_model -library_name rs_slice_$corner -cell_name rs_slice $views/rs_slice_$corner.lib
puts "views: wrote $views/rs_slice_$corner.lib"

# Write the abstract, netlist and parasitics from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/rs_slice.lef
  write_verilog $views/rs_slice.v
  file copy -force $build/6_final.spef $views/rs_slice.spef
  puts "views: wrote rs_slice.lef, rs_slice.v and rs_slice.spef"
}
