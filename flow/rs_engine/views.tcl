# Slice views for the engine

set corner $::env(VIEW_CORNER)
set views $::env(SLICE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $views

# Read the placed slice and one corner's Liberty
puts "views: reading $::env(SLICE_ODB) for corner $corner"
read_db $::env(SLICE_ODB)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT} {
  foreach file [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
      OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $platform/asap7sc7p5t_$file
  }
}
read_liberty $::env(MACRO_LIB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Keep the clock port undriven in the model
# write_timing_model counts the clock port's driving cell into every arc of
# the view (about 25 ps), so the slice SDC's driver is dropped on clock
# sources only. Data inputs keep it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set objects {}
  foreach object [lindex $args end] {
    if {[lsearch -exact $clock_ports [get_full_name $object]] < 0} {
      lappend objects $object
    }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $objects
}
read_sdc $::env(SLICE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Drop the derates, which the engine applies to the slice's arcs itself
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# Estimate the wires from the placement
estimate_parasitics -placement

# Write the timing model
set lib $views/rs_slice_$corner.lib
write_timing_model -library_name rs_slice_$corner -cell_name rs_slice $lib
puts "views: wrote $lib"

# Write the abstract once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/rs_slice.lef
  puts "views: wrote $views/rs_slice.lef"
}
