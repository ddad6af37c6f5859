# Before detailed routing: shared settings, and the markers of iteration 0

source $::env(FLOW_DIR)/setup.tcl

# With -drc_report_iter_step the router writes its markers after iterations
# 1 and on; this debug level adds those of iteration 0.
set_debug_level DRT report 1


# Pre-routed trunk nets (TRUNK_PREROUTE=1) keep their wires and get no route
# guides. The stage's check that global routes exist loads the guides of
# the database only when every net of two or more pins has some, so it found
# none after the pre-route (run r14) and stopped the stage. The design is then
# routed globally again here, as the global-routing stage does it (pin
# access, then the router with its arguments); the pre-routed nets are
# skipped again.
# Pre-routed nets whose wires the repair at global routing dropped are
# written again from the plans that the pre-route kept (flow/trunk_route.tcl).
if {[info exists ::env(TRUNK_PREROUTE)] && $::env(TRUNK_PREROUTE) eq "1"} {
  set ::trunk_restore 1
  source $::env(FLOW_DIR)/trunk_route.tcl
  unset ::trunk_restore
}
if {[info exists ::env(TRUNK_PREROUTE)] && $::env(TRUNK_PREROUTE) eq "1" && ![grt::have_routes]} {
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  set route_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS)
    : "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_detail_route.rpt {*}$route_args
  if {![grt::have_routes]} {
    utl::error FLW 766 "No global routes after the second global route of the pre-routed design."
  }
  utl::info FLW 767 "Global routes rebuilt for detailed routing after the trunk pre-route."
}
