# After detailed routing: the ECO stage on the routed database
#
# Sourced as POST_DENSITY_FILL_TCL, with 5_route.odb loaded and already copied
# to 6_1_fill.odb. The routed design is extracted and timed at both corners.
# Setup misses are first met by swapping cells to SLVT (flow/eco_vt.tcl),
# which keeps the routing. With ECO_REPAIR=1, where setup, hold, slew,
# capacitance or clock slew still miss,
# timing is repaired on the routed database: fillers out, clock leaves
# split, repair, detailed placement, the wires of every net whose pins
# changed or moved destroyed, incremental global routing, detailed routing,
# fillers back. The result is written over 6_1_fill.odb. Without a miss, or
# without ECO_REPAIR=1, the routing stands unchanged, with any swaps. Every
# figure goes to reports/eco.txt.

source $::env(FLOW_DIR)/setup.tcl
set_propagated_clock [all_clocks]

set ::eco_report [open $::env(REPORTS_DIR)/eco.txt w]
proc eco_say {text} {
  puts $::eco_report $text
  flush $::eco_report
  puts "eco: $text"
}

# OpenRCX with the platform's rules, read back for every corner
# OpenRCX reorders the wires of the database that it extracts. In run r5 a
# database written after it held shorts and bare via landings that the
# router had not left, so the extraction runs on a copy in a session of
# its own. A second session on the same copy times the register clock pins
# at the typical corner (below).
proc eco_extract {tag} {
  set base $::env(RESULTS_DIR)/6_eco_$tag
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $base.tcl >& $::env(LOG_DIR)/6_eco_$tag.log
  eco_typical_clock_slew $base $tag
  file delete $base.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
  }
}

# Sign-off holds the slew at register clock pins to 60 ps at the typical
# corner, which the flow's two corners do not hold. Its first version
# judged the slow corner at 50 ps instead; on run r11 that split six clock
# leaves whose slew at the typical corner was at most 41.0 ps (the figure
# that sign-off measured too), and the later clock edge on the split leaves
# made every setup and hold miss left after that repair. The pins are now
# timed at the typical corner, with the typical Liberty views, the routed
# SDC and the extracted SPEF, in a session of its own, and a pin counts
# when it is over 55 ps: 5 ps of the limit is held back. On run r11's final
# database the flow's SPEF and sign-off's gave the same worst pin, 41.0 ps.
set ::eco_clock_slew_limit 55.0
proc eco_typical_clock_slew {base tag} {
  set ::eco_clock_slew_file $base.clock_slew
  file delete $::eco_clock_slew_file
  set script [open $base.typical.tcl w]
  foreach file [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    puts $script [list read_liberty $file]
  }
  puts $script [list read_db $base.odb]
  puts $script "set ::clock_tree_built 1"
  puts $script [list read_sdc $::env(RESULTS_DIR)/5_route.sdc]
  puts $script "set_propagated_clock \[all_clocks\]"
  puts $script [list read_spef $base.spef]
  puts $script "set out \[open [list $::eco_clock_slew_file.tmp] w\]"
  puts $script {foreach pin [all_registers -clock_pins] {
  puts $out [format "%s %s %.2f" [get_full_name $pin] \
    [get_full_name [get_nets -of_objects $pin]] [get_property $pin slew_max]]
}
close $out}
  puts $script [list file rename $::eco_clock_slew_file.tmp $::eco_clock_slew_file]
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $base.typical.tcl \
    >& $::env(LOG_DIR)/6_eco_${tag}_typical.log
  if {![file exists $::eco_clock_slew_file]} {
    utl::error FLW 762 "The clock slew at the typical corner was not written: see 6_eco_${tag}_typical.log."
  }
}

# Hold below the stage's target (ECO_HOLD_MARGIN, ps) counts as a miss.
set ::eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
proc eco_misses {tag} {
  set misses 0
  foreach corner {slow fast} {
    # in the library's time unit, ps
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    eco_say [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $tag $corner $setup $hold]
    if {$setup < 0 || $hold < $::eco_hold_margin} {
      incr misses
    }
  }
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  eco_say "$tag: $slew slew and $cap capacitance limit violations"
  set hot [eco_hot_clock_pins]
  set clock_pins 0
  dict for {net pins} $hot {
    incr clock_pins [llength $pins]
  }
  eco_say [format "%s: worst register clock pin slew %.1f ps at the typical corner; %d pins on %d nets over %.0f ps" \
    $tag $::eco_worst_clock_slew $clock_pins [dict size $hot] $::eco_clock_slew_limit]
  return [expr {$misses + $slew + $cap + $clock_pins}]
}

# Register clock pins over the limit at the typical corner, from the file
# of the last extraction, grouped by the net that clocks them. Every line
# must name a register clock pin of this session.
proc eco_hot_clock_pins {} {
  set by_name [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set by_name [get_full_name $pin] $pin
  }
  set hot [dict create]
  set ::eco_worst_clock_slew 0.0
  set file [open $::eco_clock_slew_file]
  set lines 0
  while {[gets $file line] >= 0} {
    incr lines
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      close $file
      utl::error FLW 763 "Unparsed line in $::eco_clock_slew_file: $line"
    }
    lassign $line name net_name slew
    if {![dict exists $by_name $name]} {
      close $file
      utl::error FLW 764 "$::eco_clock_slew_file names $name, which is no register clock pin here."
    }
    set ::eco_worst_clock_slew [expr {max($::eco_worst_clock_slew, $slew)}]
    if {$slew > $::eco_clock_slew_limit} {
      set pin [dict get $by_name $name]
      set net [get_nets -of_objects $pin]
      set ::eco_net_object([get_full_name $net]) $net
      dict lappend hot [get_full_name $net] [list $pin $slew]
    }
  }
  close $file
  if {$lines != [dict size $by_name]} {
    utl::error FLW 765 "$::eco_clock_slew_file holds $lines pins, against [dict size $by_name] register clock pins here."
  }
  return $hot
}

# A leaf net whose far pins see too slow a clock edge gets one more tree
# buffer, at the middle of those pins, and they move onto it. The tree's own
# master is used. Their new latency is timed and repaired with the rest.
proc eco_split_clock_leaves {hot} {
  set count 0
  dict for {net pins} $hot {
    set loads {}
    set xs 0.0
    set ys 0.0
    foreach entry $pins {
      set pin [lindex $entry 0]
      lappend loads $pin
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$inst getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set n [llength $loads]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {$xs / $n / $dbu}]
    set y [expr {$ys / $n / $dbu}]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net $::eco_net_object($net) \
      -load_pins $loads -location [list $x $y] \
      -buffer_name eco_clock_split$count -net_name eco_clock_split_net$count
    eco_say [format "clock leaf %s: %d pins over %.0f ps moved to eco_clock_split%d at (%.1f, %.1f) um" \
      $net $n $::eco_clock_slew_limit $count $x $y]
    incr count
  }
  return $count
}

# Every signal net with its pins and their instances' places and masters
proc eco_net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

eco_extract before
set misses [eco_misses before]
if {$misses == 0} {
  eco_say "no miss: the routed database stands unchanged"
  close $::eco_report
  return
}

# Setup misses go first to threshold-voltage swaps, which keep every wire.
set swaps 0
if {[sta::worst_slack -max -corner slow] < 0 || [sta::worst_slack -max -corner fast] < 0} {
  source $::env(FLOW_DIR)/eco_vt.tcl
  set swaps [eco_vt_swap 5]
  eco_say "setup by threshold voltage: $swaps cells swapped"
  if {$swaps > 0} {
    set misses [eco_misses swapped]
  }
}
if {$misses == 0 || !([info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1")} {
  if {$misses == 0} {
    eco_say "no miss after the swaps; the routing stands unchanged"
  } else {
    eco_say "$misses misses; the repair is off (ECO_REPAIR=1 runs it), so the routing stands unchanged"
  }
  close $::eco_report
  if {$swaps > 0} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }
  return
}

set block [ord::get_db_block]

# The flow gives FILL_CELLS to the route stage only, so the fillers' masters
# are taken from the database before they are removed (the first run of
# this repair on r11 stopped at filler_placement for want of the variable,
# after its router had ended clean).
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}
if {[llength $fill_masters] == 0} {
  utl::error FLW 761 "The routed database holds no filler to take the masters from."
}
eco_say "filler masters: [join [lsort $fill_masters] {, }]"
# The flow sources this script inside a procedure, so what the rounds share
# is global (run r20's first form stopped on a local fill_masters).
set ::eco_fill_masters $fill_masters

set ::eco_route_args [list \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 -drc_report_iter_step 1]
append_env_var ::eco_route_args dbProcessNode -db_process_node 1
append_env_var ::eco_route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var ::eco_route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var ::eco_route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# One round of repair on the routed database: round 1 splits hot clock
# leaves, and each round repairs design rules, setup and hold on the
# parasitics extracted before it (round 2 on those that round 1's routing
# gave). Returns the misses after the round's extraction.
proc eco_round {round tag} {
  set block [ord::get_db_block]
  set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_eco${round}_drc.rpt] $::eco_route_args]
  set before [eco_net_signatures $block]
  remove_fillers
  # Each cell's master before the repair, so that unchanged cells can be held
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$round == 1} {
    set split [eco_split_clock_leaves [eco_hot_clock_pins]]
    eco_say "clock leaves split: $split"
  }
  repair_design_helper
  repair_timing_helper -setup
  # The stage's hold target (ECO_HOLD_MARGIN, above): the flow gives the stage no
  # HOLD_SLACK_MARGIN, so run r16's repair stopped at +0.1 ps and its routing
  # left -2.3 ps at FF.
  eco_say "hold repair target: $::eco_hold_margin ps"
  repair_timing_helper -hold -hold_margin $::eco_hold_margin
  # Unchanged cells are LOCKED while the new and resized ones are legalized,
  # so that no routed neighbour moves (in the first run, 412 um of moves left
  # M1 spacing markers that the router did not clear; the cause is not shown).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  eco_say "legalized with [llength $locked] unchanged cells held in place"
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires and are routed again.
  set after [eco_net_signatures $block]
  set destroyed 0
  set changed {}
  # Changed nets that held no wire: new nets, and any old one whose wire was
  # already gone (run r22's second round counted 0 wires destroyed for three
  # hold buffers, and the log did not say which nets had changed).
  set unwired_old {}
  set new_nets 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    } elseif {[dict exists $before $name]} {
      lappend unwired_old $name
    } else {
      incr new_nets
    }
  }
  eco_say "nets rerouted: $destroyed wires destroyed, [expr {[dict size $after] - [dict size $before]}] nets more than before"
  eco_say "changed nets: [llength $changed], $new_nets of them new, [llength $unwired_old] old ones without a wire: [lrange $unwired_old 0 19]"
  global_route -end_incremental
  # The incremental global router can drop the wires of pre-routed trunk nets
  # whose cells did not change (run r18, at global routing): those are written
  # again from their plans, all other nets are left to the router.
  if {[info exists ::env(TRUNK_PREROUTE)] && $::env(TRUNK_PREROUTE) eq "1"} {
    set ::trunk_restore 1
    set ::trunk_restore_skip $changed
    source $::env(FLOW_DIR)/trunk_route.tcl
    unset ::trunk_restore ::trunk_restore_skip
    eco_say "trunk nets written again from their plans: [llength $::trunk_restored]"
  }

  # DRT-1231 (a pin without an access point) stopped the router of the first
  # ECO, on a net that the ECO had not touched. The wires of the net on the
  # named pin are destroyed too and the router runs again, at most three
  # times; any other error stops the stage.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    set iterm [$block findITerm [string map {\\ ""} $pin_name]]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $pin_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 on $pin_name, whose net was not found: $message"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    eco_say "router attempt $attempt stopped on DRT-1231 at $pin_name: the wire of [$net getName] destroyed, routing again"
  }
  if {![design_is_routed]} {
    utl::error FLW 760 "The ECO left unrouted nets."
  }

  filler_placement $::eco_fill_masters
  check_placement
  global_connect

  eco_extract $tag
  return [eco_misses $tag]
}

set left [eco_round 1 after]
eco_say "after the ECO: $left corner or limit misses remain"
# Routing the hold buffers of round 1 can leave a miss that its repair did
# not see: a slew or capacitance miss (run r19: two pins, 372 ps against
# 320 ps, on a repeater net that the ECO routed again), or hold below the
# target (run r21: -1.1 ps at FF at one endpoint that the repair had timed
# at +12.1 ps: the ECO routed the launching flop's output net again, its
# load fell from 6.84 to 3.72 fF and the path's delay by 13 ps). A second
# round repairs those on the parasitics extracted after round 1.
if {$left > 0} {
  eco_say "second round for $left corner or limit misses"
  set left [eco_round 2 second]
  eco_say "after the second round: $left corner or limit misses remain"
}
close $::eco_report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
