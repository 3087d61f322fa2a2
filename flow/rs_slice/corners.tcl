# Two-corner timing setup

# Read SS for setup and FF for hold. The register files have a typical view
# only, so both corners read it, and the SDC derates it by 10%. The SLVT
# buffers and clock gates serve the clock tree alone.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {L R} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib
  read_liberty -corner $corner $::env(PLATFORM_COPY)/fakeregfile_64x64.lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimate clock wires on M5, where the tree runs, in place of the
# platform's 51 ohm a micron
set_wire_rc -clock -layer M5

# Cells that the flow may not add or size into
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* *_ASAP7_75t_SL}

# Read the functional SDC after the parasitics, and estimate them again
# after it, since a load set after the estimate is timed wrongly.
proc read_slice_sdc {estimate} {
  estimate_parasitics $estimate
  read_sdc $::env(SLICE_ROOT)/constraints/rs_slice.func.sdc
  estimate_parasitics $estimate
}
