# Before global routing: shared settings, product rules among them

source $::env(FLOW_DIR)/setup.tcl

# Trunk nets routed ahead of the router, which then keeps them (TRUNK_PREROUTE=1).
# Off by default until a detailed route with it passes the product rules.
if {[info exists ::env(TRUNK_PREROUTE)] && $::env(TRUNK_PREROUTE) eq "1"} {
  source $::env(FLOW_DIR)/trunk_route.tcl
}
