# Slow-corner timing setup

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $::env(PLATFORM_COPY)/fakeregfile_64x64.lib

# Read the functional SDC as sign-off does, case analysis included. The SDFH
# scan inputs keep their unconditioned setup and hold arcs, so shift paths
# are still timed and get hold repair.
read_sdc $::env(SLICE_ROOT)/constraints/rs_slice.func.sdc

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells that the flow may not add or size into
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL*}
