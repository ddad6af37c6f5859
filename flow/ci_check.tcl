# Checks on the globally placed design, for CI

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design [expr {[info exists ::env(CI_ODB)] ? $::env(CI_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
read_db $design

namespace eval ci {
  variable failures {}
  variable unmatched {}
  variable exceptions {}
}

proc ci::fail {message} {
  variable failures
  lappend failures $message
  puts "FAIL: $message"
}

# Every name in the SDC must match something, so each query is watched.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci::real_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [::ci::real_@ {*}$args]
    if {![llength $found]} {
      lappend ::ci::unmatched "@ $args"
    }
    return $found
  }]
}

foreach command {set_max_delay set_false_path set_multicycle_path} {
  rename ::$command ::ci::real_$command
  proc ::$command {args} [string map [list @ $command] {
    lappend ::ci::exceptions [list @ $args]
    # OpenSTA reads the calling command back as a list, so it is passed as one.
    return [uplevel 1 [linsert $args 0 ::ci::real_@]]
  }]
}

read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# names that match nothing
foreach query $ci::unmatched {
  ci::fail "constraint matches nothing: $query"
}

# exceptions without a path
foreach entry $ci::exceptions {
  lassign $entry command words
  set query {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to -through}} {
      incr index
      lappend query $word [lindex $words $index]
    }
  }
  set paths [find_timing_paths {*}$query -path_delay max]
  if {![llength $paths]} {
    ci::fail "$command matches no path: $words"
  }
}

# unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -verbose
set setup_text [sta::redirect_string_end]
set message ""
foreach line [concat [split $setup_text "\n"] {Warning:}] {
  if {[regexp {^Warning: ?(.*)} $line -> next]} {
    if {$message ne ""} {
      ci::fail "$message [lrange $names 0 9]"
    }
    set message $next
    set names {}
  } elseif {[string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    ci::fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ci::fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    ci::fail "macro $name is turned [$inst getOrient], which puts its M4 pins upright"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      ci::fail "macros $name and [$other getName] overlap"
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      ci::fail "row [$row getName] runs under macro $name"
      break
    }
  }
}
if {[llength $macros] != 10} {
  ci::fail "[llength $macros] macros placed, 10 expected"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        ci::fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  ci::fail "$unconnected supply pins in all are unconnected"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    ci::fail "supply net $name is missing"
    continue
  }
  if {![llength [$net getBTerms]]} {
    ci::fail "supply net $name has no pin"
  }
  if {![llength [$net getSWires]]} {
    ci::fail "supply net $name has no grid"
  }
}

set report [open $::env(REPORTS_DIR)/ci_check.txt w]
puts $report "design $design"
puts $report "exceptions checked [llength $ci::exceptions], macros [llength $macros]"
if {[llength $ci::failures]} {
  puts $report [join $ci::failures "\n"]
  close $report
  puts "ci check: [llength $ci::failures] failures"
  exit 1
}
puts $report "no failures"
close $report
puts "ci check: passed"
