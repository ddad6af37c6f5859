# Before global routing: shared settings, product rules among them

source $::env(FLOW_DIR)/setup.tcl

# Trunk nets routed ahead of the router as fixed wires, which the router then
# keeps (TRUNK_PREROUTE=1, the default; TRUNK_PREROUTE=0 leaves them to it).
if {[info exists ::env(TRUNK_PREROUTE)] && $::env(TRUNK_PREROUTE) eq "1"} {
  source $::env(FLOW_DIR)/trunk_route.tcl
}
