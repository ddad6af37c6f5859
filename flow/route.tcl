# Before global routing: shared settings, product rules among them

source $::env(FLOW_DIR)/setup.tcl

# Trunk nets routed ahead of the router (TRUNK_PREROUTE=1; off by default,
# see flow/config.mk).
if {[info exists ::env(TRUNK_PREROUTE)] && $::env(TRUNK_PREROUTE) eq "1"} {
  source $::env(FLOW_DIR)/trunk_route.tcl
}
