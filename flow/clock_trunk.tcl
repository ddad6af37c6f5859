# Core clock tree: leaf drivers, taps, equal branches and the trunk from the pin

# The tree is built here, ahead of the tree builder, which then makes only
# the fabric clock's tree. Every flop of clk hangs on a leaf driver (a clock
# gate or a leaf buffer) with at most CLOCK_LEAF_LIMIT flops. Leaf drivers
# hang on taps, taps on the last repeater of a branch, and every branch runs
# from one distribution point, which a trunk from the pin feeds. All
# branches have the same length and the same number of repeaters, so every
# tap is reached at the same time. A near branch takes a detour to get there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set segment [expr {round($::env(CLOCK_SEGMENT) * $dbu)}]
set tap_limit $::env(CLOCK_TAP_LIMIT)
set group_limit $::env(CLOCK_BRANCH_TAPS)

proc trunk_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_center {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Obstacles for tree cells: macros, placement blockages and the fenced
# regions, each as {xMin yMin xMax yMax}.
set ::trunk_obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::trunk_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# nearest free point, moved straight out of any obstacle that holds it
proc trunk_free {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::trunk_obstacles {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set best {}
      foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
        [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
        lassign $candidate cx cy
        if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      if {$best ne ""} {
        lassign $best distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}

proc trunk_blocked {x y} {
  foreach box $::trunk_obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A buffer centred at x y, its input on input_net (or left open), its
# output on a new clock net. Returns the instance.
proc trunk_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  if {$input_net ne "NULL"} {
    [$inst findITerm A] connect $input_net
  }
  set x [expr {round($x - [$master getWidth] / 2)}]
  set y [expr {round($y - [$master getHeight] / 2)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# Points at equal steps along a Manhattan path through the given corners,
# from the first corner (step 0) to the last (step count).
proc trunk_steps {corners count} {
  set legs {}
  set total 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    foreach leg [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]] {
      lassign $leg a b c d
      set length [expr {abs($c - $a) + abs($d - $b)}]
      if {$length > 0} {
        lappend legs [list $a $b $c $d $length]
        incr total $length
      }
    }
  }
  set points {}
  for {set step 0} {$step <= $count} {incr step} {
    set along [expr {$count > 0 ? double($total) * $step / $count : 0.0}]
    set point [lindex $corners 0]
    foreach leg $legs {
      lassign $leg a b c d length
      if {$along <= $length} {
        set fraction [expr {$length > 0 ? $along / $length : 0.0}]
        set point [list [expr {round($a + ($c - $a) * $fraction)}] [expr {round($b + ($d - $b) * $fraction)}]]
        break
      }
      set along [expr {$along - $length}]
      set point [list $c $d]
    }
    lappend points $point
  }
  return $points
}

# sinks of the core clock
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set leaves {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  if {[[[$iterm getInst] getMaster] getName] in $::product_rules(clock_gate_masters)} {
    lappend leaves [list $iterm $x $y]
  } else {
    lappend flops [list $iterm $x $y]
  }
}
set gate_count [llength $leaves]

# Each SRAM gets a leaf buffer of its own beside its clock pin, which also
# clocks the four ungated flops of its controller (the bank's bank_merge, or
# llr_fifo) nearest the pin, so that no net drives an SRAM clock pin alone
# and every SRAM is clocked at leaf latency.
set lane [expr {round(2.0 * $dbu)}]
set srams 0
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
    utl::error FLW 776 "No controller known for the clock pin of $name."
  }
  lassign [$pin getAvgXY] ok pin_x pin_y
  set near {}
  set others {}
  foreach flop $flops {
    if {[string first $owner [[[lindex $flop 0] getInst] getName]] == 0} {
      lappend near [list [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}] $flop]
    } else {
      lappend others $flop
    }
  }
  if {[llength $near] == 0} {
    utl::error FLW 777 "$owner has no ungated flop for the clock pin of $name."
  }
  set near [lsort -integer -index 0 $near]
  set taken [lrange $near 0 3]
  set flops [concat $others [lmap entry [lrange $near 4 end] { lindex $entry 1 }]]
  set box [$inst getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set x [expr {$pin_x + $side * $lane}]
  set leaf [trunk_buffer $leaf_master clock_sram_$srams NULL $x $pin_y]
  $pin connect [trunk_output $leaf]
  foreach entry $taken {
    set iterm [lindex [lindex $entry 1] 0]
    $iterm disconnect
    $iterm connect [trunk_output $leaf]
  }
  lappend leaves [list [$leaf findITerm A] $x $pin_y]
  incr srams
}

# leaf buffers for the other ungated flops, as many flops within as small a
# span as a gate
set index 0
foreach group [clock_split_span $flops $::clock_leaf_limit $::clock_leaf_span] {
  lassign [trunk_center $group] x y
  set leaf [trunk_buffer $leaf_master clock_leaf_$index NULL $x $y]
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect [trunk_output $leaf]
  }
  lappend leaves [list [$leaf findITerm A] $x $y]
  incr index
}
utl::info FLW 771 "[llength $flops] ungated flops on $index leaf buffers, $srams SRAM leaf buffers,\
  $gate_count clock gates."

# taps, each over at most tap_limit leaf drivers
set taps {}
set index 0
foreach group [clock_split $leaves [expr {([llength $leaves] + $tap_limit - 1) / $tap_limit}]] {
  lassign [trunk_center $group] x y
  lassign [trunk_free $x $y] x y
  set tap [trunk_buffer $trunk_master clock_tap_$index NULL $x $y]
  foreach leaf $group {
    set iterm [lindex $leaf 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [trunk_output $tap]
  }
  lappend taps [list [$tap findITerm A] $x $y]
  incr index
}

# Each branch ends in a repeater among a few neighbouring taps, which it drives.
set ends {}
foreach group [clock_split $taps [expr {([llength $taps] + $group_limit - 1) / $group_limit}]] {
  lassign [trunk_center $group] x y
  lassign [trunk_free $x $y] x y
  lappend ends [list [lmap tap $group { lindex $tap 0 }] $x $y]
}

# Distribution point: the free point that reaches the farthest branch end
# soonest from the pin, and among those, the one with the least branch wire.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {[$pin_box xMax]}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set grid [expr {round(5.0 * $dbu)}]
set best {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $grid} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $grid} {
    if {[trunk_blocked $x $y]} {
      continue
    }
    set reach 0
    foreach end $ends {
      set reach [expr {max($reach, abs([lindex $end 1] - $x) + abs([lindex $end 2] - $y))}]
    }
    set total [expr {abs($x - $pin_x) + abs($y - $pin_y) + $reach}]
    set wire [expr {abs($x - $pin_x) + abs($y - $pin_y) + [llength $ends] * $reach}]
    set cost [expr {$total + $wire / 1000.0 / [llength $ends]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $reach $total]
    }
  }
}
lassign $best cost point_x point_y reach total
set branch_steps [expr {max(2, int(round(double($reach) / $segment)))}]
utl::info FLW 772 [format "Distribution point at %.1f %.1f um, branches of %.1f um in %d steps,\
  %.1f um from the pin to the farthest branch end." [trunk_um $point_x] [trunk_um $point_y] \
  [trunk_um $reach] $branch_steps [trunk_um $total]]

# trunk from the pin to the distribution point, repeaters a segment apart
set trunk_length [expr {abs($point_x - $pin_x) + abs($point_y - $pin_y)}]
set trunk_steps [expr {max(1, int(ceil(double($trunk_length) / $segment)))}]
set net $clock_net
set index 0
foreach point [lrange [trunk_steps [list [list $pin_x $pin_y] [list $point_x $pin_y] [list $point_x $point_y]] $trunk_steps] 0 end-1] {
  lassign [trunk_free {*}$point] x y
  set net [trunk_output [trunk_buffer $trunk_master clock_trunk_$index $net $x $y]]
  incr index
}
utl::info FLW 773 [format "Trunk of %.1f um with %d repeaters." [trunk_um $trunk_length] $index]

# The distribution point: buffers side by side on the trunk's last net, each
# driving at most CLOCK_POINT_LOAD branch heads, taken in order of their
# direction from the point. One buffer for all 36 heads of run r11 had 69 ps
# of slew at TT on global-routing parasitics, against the 60 ps limit; the
# sign-off run on r11's extracted design found at most 41.0 ps.
set point_load $::env(CLOCK_POINT_LOAD)
set point_count [expr {([llength $ends] + $point_load - 1) / $point_load}]
set order {}
set index 0
foreach end $ends {
  lappend order [list [expr {atan2([lindex $end 2] - $point_y, [lindex $end 1] - $point_x)}] $index]
  incr index
}
set end_source [dict create]
set position 0
foreach entry [lsort -real -index 0 $order] {
  set group [expr {$position * $point_count / [llength $ends]}]
  dict set end_source [lindex $entry 1] $group
  incr position
}
set sources {}
for {set index 0} {$index < $point_count} {incr index} {
  lappend sources [trunk_buffer $trunk_master \
    [expr {$index == 0 ? "clock_point" : "clock_point_$index"}] $net $point_x $point_y]
}
utl::info FLW 779 "[llength $sources] distribution buffers for [llength $ends] branches,\
  at most $point_load branch heads each."

# One branch to each group of taps, all of the same length and cut into
# the same number of equal segments. A near branch turns at a repeater that
# lies a whole number of segments from the distribution point, so that the
# router's shortest path between neighbouring repeaters keeps the detour.
# Of the turns at the right distances from both ends, the one with the
# fewest repeaters on obstacles is taken.
proc trunk_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set repeaters 0
set branch 0
set turn_grid [expr {round(1.0 * $dbu)}]
foreach end $ends {
  set source [lindex $sources [dict get $end_source $branch]]
  lassign $end end_taps end_x end_y
  set start [list $point_x $point_y]
  set finish [list $end_x $end_y]
  set direct [trunk_distance $start $finish]
  if {$reach - $direct <= 2 * $turn_grid} {
    set best [list 0 [trunk_steps [list $start $finish] $branch_steps]]
  } else {
    set first_steps [expr {$branch_steps / 2}]
    set first [expr {double($reach) * $first_steps / $branch_steps}]
    set second [expr {$reach - $first}]
    set best {}
    set corner_count [expr {int(4 * $first / $turn_grid)}]
    for {set index 0} {$index < $corner_count} {incr index} {
      set along [expr {$index * $turn_grid}]
      set side [expr {int($along / $first)}]
      set offset [expr {$along - $side * $first}]
      switch $side {
        0 { set turn [list [expr {round($point_x + $first - $offset)}] [expr {round($point_y + $offset)}]] }
        1 { set turn [list [expr {round($point_x - $offset)}] [expr {round($point_y + $first - $offset)}]] }
        2 { set turn [list [expr {round($point_x - $first + $offset)}] [expr {round($point_y - $offset)}]] }
        default { set turn [list [expr {round($point_x + $offset)}] [expr {round($point_y - $first + $offset)}]] }
      }
      set miss [expr {abs([trunk_distance $turn $finish] - $second)}]
      if {$miss > 2 * $turn_grid} {
        continue
      }
      if {[lindex $turn 0] < [$core xMin] || [lindex $turn 0] > [$core xMax]
        || [lindex $turn 1] < [$core yMin] || [lindex $turn 1] > [$core yMax]} {
        continue
      }
      set points [concat [trunk_steps [list $start $turn] $first_steps] \
        [lrange [trunk_steps [list $turn $finish] [expr {$branch_steps - $first_steps}]] 1 end]]
      set cost [expr {$miss / double($turn_grid)}]
      foreach point [lrange $points 1 end-1] {
        set cost [expr {$cost + 10 * [trunk_blocked {*}$point]}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $points]
      }
    }
    if {$best eq ""} {
      utl::error FLW 778 "No turn found for the branch to [trunk_um $end_x] [trunk_um $end_y] um."
    }
  }
  set net [trunk_output $source]
  set step 0
  foreach point [lindex $best 1] {
    lassign [trunk_free {*}$point] x y
    set net [trunk_output [trunk_buffer $trunk_master "clock_branch_${branch}_$step" $net $x $y]]
    incr step
    incr repeaters
  }
  foreach iterm $end_taps {
    $iterm connect $net
  }
  incr branch
}
utl::info FLW 774 "[llength $taps] taps on $branch branches of $branch_steps segments, $repeaters branch repeaters."

# Twice the spacing on M6 and M7, three times the width on M7 only. The
# GDS rules bar even multiples of the minimum width (run r7), and a wider
# wire needs 72 nm of spacing, which no M6 track keeps from a reserved
# track's blockage (run r10).
set trunk_layers [join $::product_rules(trunk_layers) :]
set trunk_widths {}
foreach layer $::product_rules(trunk_layers) {
  lappend trunk_widths $layer [expr {$layer in $::product_rules(reserved_layers) ? "*1" : "*3"}]
}
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width $trunk_widths -spacing [list $trunk_layers *2]
}
set ruled 0
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] || [string match clock_branch_* [$net getName]]
    || [string match clock_point*_net [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
utl::info FLW 775 "$ruled trunk and branch nets under clock_trunk (width $trunk_widths, twice the spacing)."
