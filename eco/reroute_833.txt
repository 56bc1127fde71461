# Nets of the 1.20 ns ECO whose wires eco/repair_833.tcl removes, so that detailed routing plans their pins again.
# Each is a net that the router ripped up and then stopped on (DRT-1231, "does not have access point").
# r20: the scan path into lane[2].u_lane.u_decoder.context_state[350] (pin SI)
_006169_
