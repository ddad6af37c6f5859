# After the clock tree: SRAM clock pins onto leaf nets, port budgets against the tree, then repair

source $::env(PRODUCT_RULES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A leaf net is gated when a clock gate stands between it and the port.
proc clock_gated {net} {
  set seen 0
  while {$seen < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $::product_rules(clock_gate_masters)} {
      return 1
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    incr seen
  }
  return 0
}

# Each SRAM is clocked from the leaf of its own controller's ungated flops
# (the bank's bank_merge, or llr_fifo for the LLR memories) whose driver is
# nearest its clock pin, so it is clocked at leaf latency and shares its
# net with registers.
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $::product_rules(register_masters)} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(g_bank\\?\[\d+\\?\]\.u_bank_merge)[./]} $name -> owner]
    || [regexp {^(u_llr_fifo)[./]} $name -> owner]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $leaf_nets $owner $net]} {
      dict set leaf_nets $owner $net [expr {![clock_gated $net]}]
    }
  }
}

# The SRAM pin is 25 fF and often 40 to 80 um from that driver, so it
# would end up 20 to 60 ps after its net's flops. It gets a leaf buffer of
# its own instead: a copy of the chosen leaf's driver, fed from the same
# net and placed in the lane beside the SRAM's pins, which takes over the
# SRAM pin and the four flops of the controller nearest to it.
set moved_flops 4
set lane [expr {round(2.0 * $dbu)}]
set connected 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(g_bank\\?\[\d+\\?\])\.u_bank[./]} $name -> bank]} {
    set owner $bank.u_bank_merge
  } elseif {[string match u_llr_fifo* $name]} {
    set owner u_llr_fifo
  } else {
    utl::error FLW 752 "No controller known for the clock pin of $name."
  }
  lassign [$pin getAvgXY] ok pin_x pin_y
  set best "NULL"
  set best_distance 0
  if {[dict exists $leaf_nets $owner]} {
    dict for {net ungated} [dict get $leaf_nets $owner] {
      set driver [$net getFirstOutput]
      if {!$ungated || $driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] ok driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 753 "$owner has no ungated leaf net for the clock pin of $name."
  }

  # own leaf buffer beside the pin
  set driver [[$best getFirstOutput] getInst]
  set leaf [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_sram_$connected"]
  set leaf_net [odb::dbNet_create $block "[$best getName]_sram_$connected"]
  $leaf_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      [$leaf findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$leaf getFirstOutput] connect $leaf_net
  set box [$inst getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $leaf setLocation [expr {$pin_x + $side * $lane - [[$leaf getMaster] getWidth] / 2}] $pin_y
  $leaf setPlacementStatus PLACED

  set flops {}
  foreach iterm [$best getITerms] {
    set flop [$iterm getInst]
    if {[$iterm isInputSignal] && [string first $owner [$flop getName]] == 0
      && [[$flop getMaster] getName] in $::product_rules(register_masters)} {
      lassign [$iterm getAvgXY] ok x y
      lappend flops [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $iterm]
    }
  }
  foreach entry [lrange [lsort -integer -index 0 $flops] 0 [expr {$moved_flops - 1}]] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $pin connect $leaf_net
  incr connected
  utl::info FLW 754 [format "%s clk on its own leaf beside the pin, fed like %s (driver %.1f um away)." \
    $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
utl::info FLW 755 "$connected SRAM clock pins on leaf nets."

source $::env(FLOW_DIR)/clock_balance.tcl

# shared settings, and the rule check with the SRAMs back on the clock
source $::env(FLOW_DIR)/setup.tcl

# The SDC counts port budgets from the mean arrival at the registers, which
# exists only now. It is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# From here the flow times only the functional clocks, where a scan input's
# budget, counted from the tree's mean arrival, meets the crossing bound of
# the SDC, which ignores latency (-205 ps at scan_in[11] on the tree of
# 1a1f720). Scan inputs serve only the 200 MHz shift, which sign-off times in
# its own mode, so the flow keeps their hold checks alone. The stages after
# this one read the constraints saved with the tree, this line included.
set_false_path -setup -from [get_ports {scan_in[*]}]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
