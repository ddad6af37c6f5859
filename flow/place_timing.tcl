# Placed timing at the slow corner, per clock

# The placed database is timed against the constraints as they stand now,
# not the copy that the flow took at synthesis.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design [expr {[info exists ::env(TIMING_ODB)] ? $::env(TIMING_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $design
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner slow
set limit_pct 5.0
set report_file $::env(REPORTS_DIR)/place_timing.txt
set summary_file $::env(REPORTS_DIR)/place_summary.txt

proc path_stages {path_end} {
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    # a cell's output, not an output port
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      incr stages
    }
  }
  return $stages
}

proc name_of {object} {
  return [get_full_name $object]
}

set report [open $report_file w]
set summary {}

# Path ends live only until the next search, so each one is read at once.
foreach clock {clk aclk} {
  set period [get_property [get_clocks $clock] period]
  set rows {}
  foreach path_end [find_timing_paths -path_group $clock -corner $corner -path_delay max \
      -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path_end slack] [path_stages $path_end] \
      [name_of [get_property $path_end startpoint]] [name_of [get_property $path_end endpoint]]]
  }
  set tns 0.0
  set violating 0
  foreach path_end [find_timing_paths -path_group $clock -corner $corner -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path_end slack]}]
    incr violating
  }

  set worst_slack [expr {[llength $rows] ? [lindex $rows 0 0] : 0.0}]
  set wns [expr {min(0.0, $worst_slack)}]
  set bound [expr {-$period * $limit_pct / 100.0}]
  set verdict [expr {$wns >= $bound ? "within" : "beyond"}]
  lappend summary [format "%-5s period %6.1f ps  worst slack %7.1f ps  WNS %7.1f ps  TNS %9.1f ps  violating endpoints %5d  (%s 5%% of the period, %.1f ps)" \
    $clock $period $worst_slack $wns $tns $violating $verdict $bound]

  puts $report "== $clock: worst paths at $corner"
  puts $report [format "%9s %6s  %s" slack stages "startpoint -> endpoint"]
  foreach row $rows {
    puts $report [format "%9.1f %6d  %s -> %s" {*}$row]
  }
  puts $report ""
  close $report
  if {[llength $rows]} {
    report_checks -path_group $clock -corner $corner -path_delay max -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $report_file
  }
  set report [open $report_file a]
}

# crossings and reset pins, bounded by set_max_delay
set crossings [list \
  "clk to aclk" [list -from [get_clocks clk] -to [get_clocks aclk]] \
  "aclk to clk" [list -from [get_clocks aclk] -to [get_clocks clk]] \
  "reset pins" [list -from [get_ports {rst_n aresetn}]] \
  "scan_en" [list -from [get_ports scan_en]]]
foreach {label query} $crossings {
  foreach path_end [find_timing_paths {*}$query -corner $corner -path_delay max] {
    lappend summary [format "%-11s bounded by set_max_delay, worst slack %.1f ps" $label [get_property $path_end slack]]
  }
}

close $report

# utilization of cells and macros over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
lappend summary [format "core %.1f um2, cells %d with %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set file [open $summary_file w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
