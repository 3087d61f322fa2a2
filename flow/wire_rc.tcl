# Wire RC for global route estimates

# Replace the platform's layer values with ones fitted to extraction
# The platform's values left global route 62 ps optimistic on the engine's
# worst path and 19 ps on the slice's, mostly in coupling cap. These values
# were fitted on the SS setup slack of the worst endpoints of rs_engine
# engine-route-2 and rs_slice slice-route-5 (6_global_route.odb estimated,
# against 6_route.odb with 6_route.spef). They are effective values for the
# global router's lengths, not per-layer physics. The engine's nets on M6 and
# M7 run among denser neighbours than the slice's, so each level has its own
# set. Lower M4 and M5 resistance keeps the engine's clock, which runs there,
# within 1 ps of the platform's latency estimate. Units are kohm and fF per
# micron.
# Vias keep the platform's values, because extraction reads the cut
# resistance from the technology that set_layer_rc writes.
set wire_rc_values {
  rs_engine {
    M2 0.05548 0.2048
    M3 0.04359 0.1709
    M4 0.01828 0.1913
    M5 0.01737 0.1750
    M6 0.01186 0.2677
    M7 0.01253 0.2279
  }
  rs_slice {
    M2 0.05317 0.1919
    M3 0.04177 0.1601
    M4 0.02031 0.1970
    M5 0.01930 0.1888
    M6 0.01186 0.1832
  }
}

# Apply the set of the loaded block
set wire_rc_block [[ord::get_db_block] getName]
foreach {layer resistance capacitance} [dict get $wire_rc_values $wire_rc_block] {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
