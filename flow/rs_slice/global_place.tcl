# rs_slice global placement and scan stitching

set build $::env(SLICE_BUILD)
read_db $build/3_pdn.odb
set block [ord::get_db_block]
source $::env(SLICE_ROOT)/flow/rs_slice/timing.tcl

# Place for timing at a density a little above the cells' own share
global_placement -timing_driven -density 0.65

# Stitch the chains along the placement
source $::env(SLICE_ROOT)/flow/rs_slice/scan_stitch.tcl

# Connect the supplies of new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/4_global_place.odb
puts "global_place: wrote $build/4_global_place.odb"
