# Leaf nets of each clock padded to the latest one, from the timer's sink latencies

# The tree builder balances whole gated trees by their mean arrival and puts
# its delay cells on branches shared by several gates, which left the gate
# groups spread over 100 ps and the ungated tree over 75 ps. Its delay cells
# come out here, and every leaf net is padded to the latest leaf net of its
# clock, from the top of the tree down, with padding shared where a whole
# branch is early.

# clock input of a tree cell
proc balance_input {inst} {
  if {[[$inst getMaster] getName] in $::product_rules(clock_gate_masters)} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc balance_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  set input [balance_input [$driver getInst]]
  if {$input eq "NULL"} {
    return "NULL"
  }
  return [$input getNet]
}

proc balance_latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# One pass: mean sink latency of every leaf net, the need of each net (the
# least need below it), and padding of whole cells where a net needs more
# than its parent got. The target of each clock is its latest leaf net in
# the first pass, kept in ::balance_target, so later passes fill up to it
# and do not chase a leaf that ends a little late. Returns the cells added.
proc balance_pass {cell step} {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string is double -strict [get_property $pin arrival_max_rise]]} {
      continue
    }
    dict lappend sums $net [balance_latency $pin]
  }

  # tree above the leaf nets, and the root of each
  set parent [dict create]
  set root [dict create]
  dict for {net latencies} $sums {
    set path [list $net]
    set above [balance_parent $net]
    while {$above ne "NULL" && ![dict exists $parent $net]} {
      dict set parent $net $above
      set net $above
      lappend path $net
      set above [balance_parent $net]
    }
    set top [expr {[dict exists $root $net] ? [dict get $root $net] : $net}]
    foreach net $path {
      dict set root $net $top
    }
  }

  # latest leaf of each clock
  set latest [dict create]
  set mean [dict create]
  dict for {net latencies} $sums {
    set value [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set mean $net $value
    set top [dict get $root $net]
    if {![dict exists $latest $top] || $value > [dict get $latest $top]} {
      dict set latest $top $value
    }
  }

  dict for {top value} $latest {
    if {![dict exists $::balance_target [$top getName]]} {
      dict set ::balance_target [$top getName] $value
    }
  }

  # least need below every net
  set need [dict create]
  dict for {net value} $mean {
    set missing [expr {max(0.0, [dict get $::balance_target [[dict get $root $net] getName]] - $value)}]
    while {1} {
      if {[dict exists $need $net] && [dict get $need $net] <= $missing} {
        break
      }
      dict set need $net $missing
      if {![dict exists $parent $net]} {
        break
      }
      set net [dict get $parent $net]
    }
  }

  # padding from the top down, so a branch shares its cells
  set order [lsort -integer -index 1 [lmap net [dict keys $need] {
    set depth 0
    set above $net
    while {[dict exists $parent $above]} {
      set above [dict get $parent $above]
      incr depth
    }
    list $net $depth
  }]]
  set given [dict create]
  set added 0
  foreach entry $order {
    set net [lindex $entry 0]
    set above [expr {[dict exists $parent $net] ? [dict get $given [dict get $parent $net]] : 0.0}]
    set count [expr {int(([dict get $need $net] - $above) / $step + 0.3)}]
    set driver [$net getFirstOutput]
    if {$count < 1 || $driver eq "NULL"} {
      dict set given $net $above
      continue
    }
    # ahead of the driver, so that each cell drives one input pin only
    set input [balance_input [$driver getInst]]
    set pin [get_pins "[[$driver getInst] getName]/[[$input getMTerm] getName]"]
    for {set index 0} {$index < $count} {incr index} {
      # Instance and net names draw on one counter, so equal prefixes would give
      # a cell and a net the same name, which a Verilog netlist cannot hold.
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name clock_pad -net_name clock_pad_net
    }
    incr added $count
    dict set given $net [expr {$above + $count * $step}]
  }
  return $added
}

# tree builder's delay cells out
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} {
    continue
  }
  set input [balance_input $inst]
  set output [$inst getFirstOutput]
  set upstream [$input getNet]
  set downstream [$output getNet]
  foreach iterm [$downstream getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
  incr removed
}
utl::info FLW 761 "$removed delay cells of the tree builder removed."

# Padding in BUFx2 SLVT, about 15 ps a cell at SS, corrected over three passes.
estimate_parasitics -placement
set ::balance_target [dict create]
foreach pass {1 2 3} {
  set added [balance_pass BUFx2_ASAP7_75t_SL 15.0]
  utl::info FLW 762 "Balance pass $pass: $added padding cells."
  estimate_parasitics -placement
  if {$added == 0} {
    break
  }
}
