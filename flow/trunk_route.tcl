# Trunk nets routed ahead of the router: a via stack on every pin, M6 and M7 between
#
# The wires are written as ROUTED. With ROUTED wires (run r15) the router
# rewired 123 of the 379 trunk nets where its markers touched them, which
# left 588 pieces below M6. The detailed router reads a net whose first
# path is FIXED as fixed and never rips it up, but with FIXED wires (run
# r19) it also laid other nets' M6 wires over three of them without a
# marker, which sign-off found as shorts.
set ::trunk_wire_type ROUTED

if {![info exists ::product_rules(trunk_layers)]} {
  source $::env(PRODUCT_RULES)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# layers and default vias
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set ::trunk_layer($name) [$tech findLayer $name]
  set ::trunk_half($name) [expr {[$::trunk_layer($name) getWidth] / 2}]
}
set ::trunk_names {M1 M2 M3 M4 M5 M6 M7}
foreach via [$tech getVias] {
  if {![$via isDefault]} {
    continue
  }
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  if {[lsearch $::trunk_names $bottom] + 1 != [lsearch $::trunk_names $top]} {
    continue
  }
  set ::trunk_via($bottom) $via
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set ::trunk_enclosure($bottom,[$layer getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach name {M1 M2 M3 M4 M5 M6} {
  if {![info exists ::trunk_via($name)]} {
    utl::error FLW 781 "No default via above $name."
  }
}

# Shortest landing that meets the minimum area, as the product rule check counts it.
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer $::trunk_layer($name)
  set ::trunk_reach($name) [expr {int(ceil(round([$layer getArea] * $dbu * $dbu) / double([$layer getWidth])))}]
}

# Clearance to shapes of other nets: the minimum spacing around every
# shape, and no corner of either shape in a box around the other's line
# ends. The box covers the kit's end-of-line keepout, which counts corners
# only and reaches 48 nm along the layer and 24 to 33 nm to the side. A
# wire that only runs past a line end at the minimum spacing is accepted by
# the router on a small case, so that alone does not block a track.
array set ::trunk_spacing {M1 18 M2 18 M3 18 M4 24 M5 24 M6 32 M7 32}
array set ::trunk_end_along {M1 31 M2 31 M3 31 M4 50 M5 50 M6 50 M7 50}
array set ::trunk_end_side {M1 20 M2 20 M3 20 M4 25 M5 25 M6 33 M7 33}

# tracks
proc trunk_grid {name axis} {
  set grid [[ord::get_db_block] findTrackGrid $::trunk_layer($name)]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lsort -integer -unique $positions]
}

# Row boundaries carry the M2 rails, so M2 tracks on them are left out.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::trunk_tracks(M2) {}
foreach y [trunk_grid M2 y] {
  set offset [expr {$y % $row_height}]
  if {$offset > $::trunk_half(M2) * 2 && $row_height - $offset > $::trunk_half(M2) * 2} {
    lappend ::trunk_tracks(M2) $y
  }
}
set ::trunk_tracks(M3) [trunk_grid M3 x]
set ::trunk_tracks(M4) [trunk_grid M4 y]
set ::trunk_tracks(M7) [trunk_grid M7 x]
foreach name {M5 M6} axis {x y} {
  set reserved [dict create]
  foreach position $::product_rules($name,reserved) {
    dict set reserved [expr {round($position * $dbu)}] 1
  }
  set ::trunk_tracks($name) {}
  foreach position [trunk_grid $name $axis] {
    if {![dict exists $reserved $position]} {
      lappend ::trunk_tracks($name) $position
    }
  }
}

# tracks within reach of a position, nearest first
proc trunk_near {name position reach} {
  set tracks $::trunk_tracks($name)
  set index [lsearch -integer -sorted -bisect $tracks $position]
  set found {}
  for {set step [expr {max(0, $index - 4)}]} {$step <= $index + 5} {incr step} {
    set track [lindex $tracks $step]
    if {$track ne "" && abs($track - $position) <= $reach} {
      lappend found [list [expr {abs($track - $position)}] $track]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# tracks from low to high
proc trunk_between {name low high} {
  set tracks $::trunk_tracks($name)
  set index [expr {max(0, [lsearch -integer -sorted -bisect $tracks $low])}]
  set found {}
  for {} {$index < [llength $tracks]} {incr index} {
    set track [lindex $tracks $index]
    if {$track > $high} {
      break
    }
    if {$track >= $low} {
      lappend found $track
    }
  }
  return $found
}

# occupancy
# Shapes of other nets sit in bins of one micron. Shapes larger than a
# few bins (macro obstructions and pins) go to a short list per layer.
set ::trunk_bin [expr {round(1.0 * $dbu)}]
array set ::trunk_bins {}
foreach name $::trunk_names {
  set ::trunk_large($name) {}
}

proc trunk_add {name x1 y1 x2 y2 owner} {
  set bin $::trunk_bin
  set bx1 [expr {$x1 / $bin}]
  set bx2 [expr {$x2 / $bin}]
  set by1 [expr {$y1 / $bin}]
  set by2 [expr {$y2 / $bin}]
  if {($bx2 - $bx1 + 1) * ($by2 - $by1 + 1) > 16} {
    lappend ::trunk_large($name) [list $x1 $y1 $x2 $y2 $owner]
    return
  }
  for {set bx $bx1} {$bx <= $bx2} {incr bx} {
    for {set by $by1} {$by <= $by2} {incr by} {
      lappend ::trunk_bins($name,$bx,$by) [list $x1 $y1 $x2 $y2 $owner]
    }
  }
}

# shapes of other owners that overlap a box
proc trunk_find {name x1 y1 x2 y2 owner} {
  set found {}
  set bin $::trunk_bin
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![info exists ::trunk_bins($name,$bx,$by)]} {
        continue
      }
      foreach shape $::trunk_bins($name,$bx,$by) {
        lassign $shape sx1 sy1 sx2 sy2 other
        if {$other ne $owner && $sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2} {
          lappend found $shape
        }
      }
    }
  }
  foreach shape $::trunk_large($name) {
    lassign $shape sx1 sy1 sx2 sy2 other
    if {$other ne $owner && $sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2} {
      lappend found $shape
    }
  }
  return $found
}

# boxes around the two line ends of a shape
proc trunk_end_boxes {name x1 y1 x2 y2} {
  set along $::trunk_end_along($name)
  set side $::trunk_end_side($name)
  if {[$::trunk_layer($name) getDirection] eq "VERTICAL"} {
    return [list [list [expr {$x1 - $side}] [expr {$y1 - $along}] [expr {$x2 + $side}] [expr {$y1 + $along}]] \
      [list [expr {$x1 - $side}] [expr {$y2 - $along}] [expr {$x2 + $side}] [expr {$y2 + $along}]]]
  }
  return [list [list [expr {$x1 - $along}] [expr {$y1 - $side}] [expr {$x1 + $along}] [expr {$y2 + $side}]] \
    [list [expr {$x2 - $along}] [expr {$y1 - $side}] [expr {$x2 + $along}] [expr {$y2 + $side}]]]
}

proc trunk_corner_in {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    foreach x [list $x1 $x2] {
      foreach y [list $y1 $y2] {
        if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
          return 1
        }
      }
    }
  }
  return 0
}

# Whether a shape of the given owner keeps the clearance to every other net.
proc trunk_clear {name x1 y1 x2 y2 owner} {
  set spacing $::trunk_spacing($name)
  if {[llength [trunk_find $name [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] \
    [expr {$y2 + $spacing}] $owner]] > 0} {
    return 0
  }
  set reach [expr {$::trunk_end_along($name) + $::trunk_end_side($name)}]
  set ends [trunk_end_boxes $name $x1 $y1 $x2 $y2]
  foreach shape [trunk_find $name [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] \
    [expr {$y2 + $reach}] $owner] {
    lassign $shape sx1 sy1 sx2 sy2
    if {[trunk_corner_in $ends $sx1 $sy1 $sx2 $sy2]
      || [trunk_corner_in [trunk_end_boxes $name $sx1 $sy1 $sx2 $sy2] $x1 $y1 $x2 $y2]} {
      return 0
    }
  }
  return 1
}

proc trunk_all_clear {shapes owner} {
  foreach shape $shapes {
    if {![trunk_clear {*}$shape $owner]} {
      return 0
    }
  }
  return 1
}

# supply shapes
# The M1 and M2 rails are left out: stacks stay on M2 tracks off the row
# boundaries, and M1 holds only the via enclosure on the pin.
set supply_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name ni {M3 M4 M5 M6 M7}} {
        continue
      }
      trunk_add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
      incr supply_count
    }
  }
}

# macros and ports
# A macro blocks M1 to M4 over its whole outline, which holds its
# obstructions and pins. No clock cell stands inside one.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach name {M1 M2 M3 M4} {
    trunk_add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  set owner [expr {[$bterm getNet] eq "NULL" ? [$bterm getName] : [[$bterm getNet] getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name in $::trunk_names} {
        trunk_add $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }
}
utl::info FLW 782 "Trunk routing: $supply_count supply shapes on M3 to M7 as obstacles."

# trunk nets
# As in the product rule check: clock nets from the clock ports through
# buffers, inverters and clock gates, and a trunk net drives no register
# clock pin.
set registers $::product_rules(register_masters)
set gates $::product_rules(clock_gate_masters)
set pending {}
foreach port {clk aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
set seen [dict create]
set trunk_nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in $registers} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set trunk 0
      }
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    set outputs {}
    set inputs 0
    foreach other [$inst getITerms] {
      if {[$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$other isOutputSignal]} {
        lappend outputs $other
      } else {
        incr inputs
      }
    }
    if {([$master getName] in $gates || $inputs == 1) && [llength $outputs] == 1
      && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend pending [[lindex $outputs 0] getNet]
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  }
}

# via stacks
proc trunk_box {name via x y} {
  lassign $::trunk_enclosure($via,$name) x1 y1 x2 y2
  return [list $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# Shapes of one landing on layer name, from the via below at (bx, by) to the
# via above at (ax, ay), with a patch where the landing is short of the
# minimum area. A patch is centred between the two vias, which keeps it
# inside the allowance of the product rule check.
proc trunk_landing {name below bx by above ax ay} {
  set half $::trunk_half($name)
  set shapes [list [trunk_box $name $below $bx $by] [trunk_box $name $above $ax $ay]]
  set patch {}
  if {$bx != $ax || $by != $ay} {
    lappend shapes [list $name [expr {min($bx, $ax) - $half}] [expr {min($by, $ay) - $half}] \
      [expr {max($bx, $ax) + $half}] [expr {max($by, $ay) + $half}]]
  }
  set vertical [expr {[$::trunk_layer($name) getDirection] eq "VERTICAL"}]
  set low 1e12
  set high -1e12
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set low [expr {min($low, $vertical ? $y1 : $x1)}]
    set high [expr {max($high, $vertical ? $y2 : $x2)}]
  }
  set reach $::trunk_reach($name)
  if {$high - $low < $reach} {
    set middle [expr {$vertical ? ($by + $ay) / 2 : ($bx + $ax) / 2}]
    set start [expr {$middle - $reach / 2}]
    if {$vertical} {
      set patch [list [expr {$ax - $half}] $start [expr {$ax + $half}] [expr {$start + $reach}]]
    } else {
      set patch [list $start [expr {$ay - $half}] [expr {$start + $reach}] [expr {$ay + $half}]]
    }
    lappend shapes [concat $name $patch]
  }
  return [list $shapes $patch]
}

# Access points on a pin: vertical M1 bars, where the enclosure of VIA12
# stays on the bar, and M2 shapes, where VIA23 lands on the pin itself.
proc trunk_access {iterm} {
  lassign $::trunk_enclosure(M1,M1) ex1 ey1 ex2 ey2
  lassign $::trunk_enclosure(M2,M2) fx1 fy1 fx2 fy2
  set points {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set x1 [$rect xMin]
    set y1 [$rect yMin]
    set x2 [$rect xMax]
    set y2 [$rect yMax]
    if {[$layer getName] eq "M1" && $y2 - $y1 > $x2 - $x1 && $x2 - $x1 >= $ex2 - $ex1} {
      set x [expr {($x1 + $x2) / 2}]
      foreach y [trunk_between M2 [expr {$y1 - $ey1}] [expr {$y2 - $ey2}]] {
        lappend points [list M1 $x $y]
      }
    } elseif {[$layer getName] eq "M2"} {
      set y [expr {($y1 + $y2) / 2}]
      if {[lsearch -integer -sorted $::trunk_tracks(M2) $y] < 0} {
        continue
      }
      foreach x [trunk_between M3 [expr {$x1 - $fx1}] [expr {$x2 - $fx2}]] {
        lappend points [list M2 $x $y]
      }
    }
  }
  return $points
}

# Stack candidates of a pin, cheapest first. The offsets stay within the
# allowance: one pitch of the layer above each landing.
proc trunk_stack_choices {iterm} {
  set pitch3 [lindex $::trunk_tracks(M3) 1]
  set pitch3 [expr {$pitch3 - [lindex $::trunk_tracks(M3) 0]}]
  set choices {}
  foreach point [trunk_access $iterm] {
    lassign $point start x1 y2
    set column3 [expr {$start eq "M1" ? [trunk_near M3 $x1 $pitch3] : [list $x1]}]
    foreach x3 $column3 {
      foreach y4 [trunk_near M4 $y2 [expr {[lindex $::trunk_tracks(M4) 1] - [lindex $::trunk_tracks(M4) 0]}]] {
        foreach x5 [trunk_near M5 $x3 48] {
          foreach y6 [trunk_near M6 $y4 64] {
            set cost [expr {abs($x3 - $x1) + abs($y4 - $y2) + abs($x5 - $x3) + abs($y6 - $y4)}]
            lappend choices [list $cost $start $x1 $y2 $x3 $y4 $x5 $y6]
          }
        }
      }
    }
  }
  return [lsort -integer -index 0 $choices]
}

# Shapes and patches of one stack, as {shapes patches}.
proc trunk_stack_shapes {start x1 y2 x3 y4 x5 y6} {
  set shapes {}
  set patches {}
  if {$start eq "M1"} {
    lappend shapes [trunk_box M1 M1 $x1 $y2]
    lassign [trunk_landing M2 M1 $x1 $y2 M2 $x3 $y2] part patch
    set shapes [concat $shapes $part]
    lappend patches [list M2 $patch]
  } else {
    lappend shapes [trunk_box M2 M2 $x3 $y2]
    lappend patches [list M2 {}]
  }
  foreach {name below bx by above ax ay} [list M3 M2 $x3 $y2 M3 $x3 $y4 M4 M3 $x3 $y4 M4 $x5 $y4 \
    M5 M4 $x5 $y4 M5 $x5 $y6] {
    lassign [trunk_landing $name $below $bx $by $above $ax $ay] part patch
    set shapes [concat $shapes $part]
    lappend patches [list $name $patch]
  }
  lappend shapes [trunk_box M6 M5 $x5 $y6]
  return [list $shapes $patches]
}

# Up to count legal stacks of a pin, each with a top on its own M6 track.
proc trunk_stacks {iterm owner count} {
  set found {}
  set tops [dict create]
  foreach choice [trunk_stack_choices $iterm] {
    lassign $choice cost start x1 y2 x3 y4 x5 y6
    if {[dict exists $tops $y6]} {
      continue
    }
    lassign [trunk_stack_shapes $start $x1 $y2 $x3 $y4 $x5 $y6] shapes patches
    if {![trunk_all_clear $shapes $owner]} {
      continue
    }
    dict set tops $y6 1
    lappend found [list $start $x1 $y2 $x3 $y4 $x5 $y6 $shapes $patches]
    if {[llength $found] >= $count} {
      break
    }
  }
  return $found
}

# Wire shapes on M6 and M7 from a stack top at (x, y) to a spine on M7 at xs.
proc trunk_stub_shapes {x y xs} {
  set half $::trunk_half(M6)
  set shapes [list [list M6 [expr {min($x, $xs) - $half}] [expr {$y - $half}] [expr {max($x, $xs) + $half}] \
    [expr {$y + $half}]] [trunk_box M6 M6 $xs $y] [trunk_box M7 M6 $xs $y]]
  return $shapes
}

# An M6 stub shorter than the minimum area gets a patch around its middle,
# relative to the stack top.
proc trunk_stub_patch {x xs} {
  lassign $::trunk_enclosure(M5,M6) ax1 ay1 ax2 ay2
  lassign $::trunk_enclosure(M6,M6) bx1 by1 bx2 by2
  set low [expr {min($x + $ax1, $xs + $bx1)}]
  set high [expr {max($x + $ax2, $xs + $bx2)}]
  set reach $::trunk_reach(M6)
  if {$high - $low >= $reach} {
    return {}
  }
  set start [expr {($xs - $x) / 2 - $reach / 2 - 1}]
  return [list $start [expr {-$::trunk_half(M6)}] [expr {$start + $reach + 2}] $::trunk_half(M6)]
}

# A stub whose own M6 track is not clear to the spine may take one dogleg:
# M6 on its own track to an M7 column c, M7 to another M6 track yd, and M6
# on that track to the spine. The jog and both pieces of M6 are kept long
# enough for the minimum area, and the two V6 cuts of the jog at least two
# M6 pitches apart for the cut spacing.
proc trunk_dogleg_shapes {x y c yd xs} {
  set half6 $::trunk_half(M6)
  lassign $::trunk_enclosure(M6,M7) fx1 fy1 fx2 fy2
  return [list \
    [list M6 [expr {min($x, $c) - $half6}] [expr {$y - $half6}] [expr {max($x, $c) + $half6}] [expr {$y + $half6}]] \
    [trunk_box M6 M6 $c $y] \
    [list M7 [expr {$c + $fx1}] [expr {min($y, $yd) + $fy1}] [expr {$c + $fx2}] [expr {max($y, $yd) + $fy2}]] \
    [trunk_box M6 M6 $c $yd] \
    [list M6 [expr {min($c, $xs) - $half6}] [expr {$yd - $half6}] [expr {max($c, $xs) + $half6}] [expr {$yd + $half6}]] \
    [trunk_box M6 M6 $xs $yd] [trunk_box M7 M6 $xs $yd]]
}

# dogleg choices {c yd} for a stack top at (x, y) and a spine at xs, nearest first
proc trunk_doglegs {x y xs} {
  set reach6 $::trunk_reach(M6)
  set reach7 $::trunk_reach(M7)
  set found {}
  foreach c [trunk_near M7 $x [expr {round(3.0 * $::trunk_bin)}]] {
    if {abs($c - $x) < $reach6 || abs($c - $xs) < max($reach6, 3 * $::trunk_pitch7)} {
      continue
    }
    if {($c - $x) * ($xs - $c) < 0} {
      continue
    }
    foreach yd [trunk_between M6 [expr {$y - round(3.0 * $::trunk_bin)}] [expr {$y + round(3.0 * $::trunk_bin)}]] {
      if {abs($yd - $y) < max($reach7, 2 * $::trunk_pitch6)} {
        continue
      }
      lappend found [list [expr {abs($c - $x) + abs($yd - $y)}] $c $yd]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lrange $entry 1 2 }]
}

# Terminals and stack choices of a net, as {1 options xs_fixed} or {0 kind detail}.
proc trunk_options {net} {
  set owner [$net getName]
  set terminals {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch [[$box getTechLayer] getName] {
          M6 {
            if {[lsearch -integer -sorted $::trunk_tracks(M6) $y] < 0} {
              return [list 0 "port off a free M6 track" [$bterm getName]]
            }
            lappend terminals [list port6 $x $y]
          }
          M7 {
            if {[lsearch -integer -sorted $::trunk_tracks(M7) $x] < 0} {
              return [list 0 "port off an M7 track" [$bterm getName]]
            }
            lappend terminals [list port7 $x $y]
          }
          default {
            return [list 0 "port on [[$box getTechLayer] getName]" [$bterm getName]]
          }
        }
        break
      }
      break
    }
  }

  # legal stacks on every pin
  set options {}
  set xs_fixed {}
  foreach terminal $terminals {
    lassign $terminal kind x y
    if {$kind eq "port6"} {
      lappend options [list [list port $x $y $x $y $x $y {} {}]]
    } else {
      set xs_fixed $x
      lappend options [list [list port7 $x $y $x $y $x $y {} {}]]
    }
  }
  foreach iterm [$net getITerms] {
    set stacks [trunk_stacks $iterm $owner 10]
    if {[llength $stacks] == 0} {
      return [list 0 "no legal via stack on a pin" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lappend options $stacks
  }
  return [list 1 $options $xs_fixed]
}

# Spine candidates on M7, nearest the middle of the stack tops first.
proc trunk_spines {options xs_fixed} {
  if {$xs_fixed ne ""} {
    return [list [list $xs_fixed] "a port on M7"]
  }
  set xs_all {}
  foreach choices $options {
    lappend xs_all [lindex $choices 0 5]
  }
  set xs_all [lsort -integer $xs_all]
  set middle [lindex $xs_all [expr {[llength $xs_all] / 2}]]
  set reach [expr {[lindex $xs_all end] - [lindex $xs_all 0] + round(4.0 * $::trunk_bin)}]
  set spines {}
  foreach track $::trunk_tracks(M7) {
    if {abs($track - $middle) <= $reach} {
      lappend spines [list [expr {abs($track - $middle)}] $track]
    }
  }
  set detail [format "%.1f um around x %.3f um" [expr {$reach / double($::trunk_bin)}] [expr {$middle / double($::trunk_bin)}]]
  return [list [lmap entry [lsort -integer -index 0 $spines] { lindex $entry 1 }] $detail]
}

# stack options and spine candidates of one net
proc trunk_start {net} {
  lassign [trunk_options $net] ok options xs_fixed
  if {!$ok} {
    return [list 0 $options $xs_fixed {} {}]
  }
  lassign [trunk_spines $options $xs_fixed] spines detail
  return [list 1 $options $xs_fixed $spines $detail]
}

# route of one net
# One M7 spine, reached from every stack top by an M6 stub on the top's own
# track. A port on M6 is a stack top of its own, and a port on M7 fixes the
# spine. Returns {1 plan} with the plan {stacks spine ymin ymax}, or
# {0 kind detail}.
proc trunk_plan {net} {
  set owner [$net getName]
  lassign [trunk_start $net] ok options xs_fixed spines detail
  if {!$ok} {
    return [list 0 $options $xs_fixed]
  }

  set half7 $::trunk_half(M7)
  # The first pass takes straight stubs only; the second, on the spines
  # nearest the middle, also doglegs for the stacks whose stubs are blocked.
  set passes [list [list 0 $spines] [list 1 [lrange $spines 0 49]]]
  foreach pass $passes {
  lassign $pass dogleg pass_spines
  foreach xs $pass_spines {
    set picked {}
    set ys {}
    set cuts {}
    foreach choices $options {
      set chosen {}
      foreach stack $choices {
        lassign $stack start x1 y2 x3 y4 x5 y6
        if {$start eq "port7"} {
          set chosen $stack
          break
        }
        set added [list [list $xs $y6]]
        if {[trunk_cuts_clear $cuts $added] && [trunk_all_clear [trunk_stub_shapes $x5 $y6 $xs] $owner]} {
          set chosen $stack
          set cuts [concat $cuts $added]
          break
        }
      }
      if {$chosen eq "" && $dogleg} {
        foreach stack $choices {
          lassign $stack start x1 y2 x3 y4 x5 y6
          if {$start eq "port7"} {
            continue
          }
          foreach choice [trunk_doglegs $x5 $y6 $xs] {
            lassign $choice c yd
            set added [list [list $c $y6] [list $c $yd] [list $xs $yd]]
            if {[trunk_cuts_clear $cuts $added] && [trunk_all_clear [trunk_dogleg_shapes $x5 $y6 $c $yd $xs] $owner]} {
              set chosen [concat [lrange $stack 0 8] [list $c $yd]]
              set cuts [concat $cuts $added]
              break
            }
          }
          if {$chosen ne ""} {
            break
          }
        }
      }
      if {$chosen eq ""} {
        set picked {}
        break
      }
      lappend picked $chosen
      lappend ys [expr {[llength $chosen] > 9 ? [lindex $chosen 10] : [lindex $chosen 6]}]
    }
    if {$picked eq ""} {
      continue
    }
    set ymin [tcl::mathfunc::min {*}$ys]
    set ymax [tcl::mathfunc::max {*}$ys]
    if {![trunk_clear M7 [expr {$xs - $half7}] [expr {$ymin - $half7 - 40}] [expr {$xs + $half7}] \
      [expr {$ymax + $half7 + 40}] $owner]} {
      continue
    }
    return [list 1 [list $picked $xs $ymin $ymax]]
  }
  }
  return [list 0 "no M7 spine that every stack top reaches on M6, with or without a dogleg" $detail]
}

# wires of a planned net, and its shapes in the occupancy
proc trunk_write {net plan} {
  lassign $plan stacks xs ymin ymax
  set owner [$net getName]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set length6 0
  # Two stack tops of one net may share an M6 track, and then their V6 at
  # the spine: it is written once (run r14's router marked each doubled cut
  # as a cut short and stopped on such a net with DRT-1231).
  set written [dict create]
  foreach stack $stacks {
    lassign $stack start x1 y2 x3 y4 x5 y6 shapes patches c yd
    if {$start eq "port7"} {
      continue
    }
    if {$start eq "port"} {
      $encoder newPath $::trunk_layer(M6) $::trunk_wire_type
      $encoder addPoint $x5 $y6
    } else {
      trunk_write_stack $encoder $stack $owner
    }

    # a dogleg: M6 to column c, M7 to track yd, M6 to the spine
    if {$c ne ""} {
      $encoder addPoint $c $y6
      $encoder addTechVia $::trunk_via(M6)
      $encoder addPoint $c $yd
      $encoder addTechVia $::trunk_via(M6)
      $encoder addPoint $xs $yd
      if {![dict exists $written $xs,$yd]} {
        $encoder addTechVia $::trunk_via(M6)
        dict set written $xs,$yd 1
      }
      incr length6 [expr {abs($c - $x5) + abs($xs - $c)}]
      incr ::doglegs
      foreach shape [trunk_dogleg_shapes $x5 $y6 $c $yd $xs] {
        trunk_add {*}$shape $owner
      }
      continue
    }

    # M6 to the spine
    set patch [trunk_stub_patch $x5 $xs]
    if {$patch ne ""} {
      $encoder addRect {*}$patch
      lassign $patch px1 py1 px2 py2
      trunk_add M6 [expr {$x5 + $px1}] [expr {$y6 + $py1}] [expr {$x5 + $px2}] [expr {$y6 + $py2}] $owner
    }
    $encoder addPoint $xs $y6
    if {![dict exists $written $xs,$y6]} {
      $encoder addTechVia $::trunk_via(M6)
      dict set written $xs,$y6 1
    }
    incr length6 [expr {abs($xs - $x5)}]
    foreach shape [trunk_stub_shapes $x5 $y6 $xs] {
      trunk_add {*}$shape $owner
    }
  }

  # spine, with a patch when it is only a via landing
  set half7 $::trunk_half(M7)
  $encoder newPath $::trunk_layer(M7) $::trunk_wire_type
  $encoder addPoint $xs $ymin
  if {$ymax > $ymin} {
    $encoder addPoint $xs $ymax
  }
  lassign $::trunk_enclosure(M6,M7) vx1 vy1 vx2 vy2
  set reach $::trunk_reach(M7)
  # The spine is recorded with the V6 enclosures at its ends and its patch,
  # which reach beyond the wire's own ends.
  set low [expr {$ymin + $vy1}]
  set high [expr {$ymax + $vy2}]
  if {$ymax - $ymin + $vy2 - $vy1 < $reach} {
    set start [expr {($ymin - $ymax) / 2 - $reach / 2 - 1}]
    $encoder addRect [expr {-$half7}] $start $half7 [expr {$start + $reach + 2}]
    set low [expr {min($low, $ymax + $start)}]
    set high [expr {max($high, $ymax + $start + $reach + 2)}]
  }
  $encoder end
  trunk_add M7 [expr {$xs - $half7}] $low [expr {$xs + $half7}] $high $owner
  return [list $length6 [expr {$ymax - $ymin}]]
}

# A via stack from its pin to the M6 landing, which the open path ends on.
proc trunk_write_stack {encoder stack owner} {
  lassign $stack start x1 y2 x3 y4 x5 y6 shapes patches
  if {$start eq "M1"} {
    $encoder newPath $::trunk_layer(M1) $::trunk_wire_type
    $encoder addPoint $x1 $y2
    $encoder addTechVia $::trunk_via(M1)
    if {$x3 != $x1} {
      $encoder addPoint $x3 $y2
    }
  } else {
    $encoder newPath $::trunk_layer(M2) $::trunk_wire_type
    $encoder addPoint $x3 $y2
  }
  set points [list M2 $x3 $y2 M3 $x3 $y4 M4 $x5 $y4 M5 $x5 $y6]
  foreach {name x y} $points {next_name next_x next_y} [lrange $points 3 end] {
    set patch [lindex [lsearch -inline -index 0 $patches $name] 1]
    if {$patch ne ""} {
      lassign $patch px1 py1 px2 py2
      $encoder addRect [expr {$px1 - $x}] [expr {$py1 - $y}] [expr {$px2 - $x}] [expr {$py2 - $y}]
    }
    $encoder addTechVia $::trunk_via($name)
    if {$next_name eq ""} {
      break
    }
    if {$next_x != $x || $next_y != $y} {
      $encoder addPoint $next_x $next_y
    }
  }
  foreach shape $shapes {
    trunk_add {*}$shape $owner
  }
}

# strand pairs
# A net under a non-default rule gets two minimum-width strands where the
# plain form has one wire: M6 stubs on tracks two pitches apart, and two M7
# spines two pitches apart, with a V6 at every crossing. The kit has no
# 96 nm width in the M6 and M7 width tables, and the router reads a
# pre-routed wire at the minimum width anyway, so the strands stand in for
# the rule's width and the rule is taken off the net once it is routed.
# Strands never sit on neighbouring tracks, where two V6 cuts are 32 nm
# apart against the kit's 34 nm cut spacing. The partner track across a
# reserved track is tried first, so that the gap of a pair stays empty.
set ::trunk_pitch6 [expr {[lindex [trunk_grid M6 y] 1] - [lindex [trunk_grid M6 y] 0]}]
set ::trunk_pitch7 [expr {[lindex [trunk_grid M7 x] 1] - [lindex [trunk_grid M7 x] 0]}]
set ::trunk_cut6 {32 34}
set ::trunk_free6 [dict create]
foreach y $::trunk_tracks(M6) {
  dict set ::trunk_free6 $y 1
}

# partner tracks of an M6 stub, across a reserved track first
proc trunk_partners {y} {
  set step [expr {2 * $::trunk_pitch6}]
  set found {}
  foreach partner [list [expr {$y - $step}] [expr {$y + $step}]] {
    if {[dict exists $::trunk_free6 $partner]} {
      lappend found [list [dict exists $::trunk_free6 [expr {($y + $partner) / 2}]] $partner]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# M7 tracks that can strap a pair near x: a spine, or two pitches clear of both
proc trunk_straps {x xs xs2} {
  set step [expr {2 * $::trunk_pitch7}]
  set found {}
  foreach track [trunk_near M7 $x [expr {3 * $::trunk_pitch7}]] {
    if {$track == $xs || $track == $xs2 || (abs($track - $xs) >= $step && abs($track - $xs2) >= $step)} {
      lappend found $track
    }
  }
  return $found
}

# whether new V6 cuts keep the cut spacing to the net's other V6 cuts
proc trunk_cuts_clear {cuts added} {
  lassign $::trunk_cut6 size spacing
  foreach cut $added {
    lassign $cut x y
    foreach other $cuts {
      lassign $other ox oy
      set gx [expr {abs($ox - $x) - $size}]
      set gy [expr {abs($oy - $y) - $size}]
      if {$gx < 0 && $gy < 0} {
        continue
      }
      if {($gx < 0 && $gy < $spacing) || ($gy < 0 && $gx < $spacing) || ($gx >= 0 && $gy >= 0 && $gx * $gx + $gy * $gy < $spacing * $spacing)} {
        return 0
      }
    }
  }
  return 1
}

# V6 cuts of one stub pair
proc trunk_pair_cuts {y partner strap xs xs2} {
  set cuts {}
  foreach x [lsort -integer -unique [list $strap $xs $xs2]] {
    lappend cuts [list $x $y] [list $x $partner]
  }
  return $cuts
}

# M6 and M7 shapes of one stub pair from a stack top at (x, y)
proc trunk_pair_shapes {x y partner strap xs xs2} {
  set columns [lsort -integer -unique [list $strap $xs $xs2]]
  set low [lindex $columns 0]
  set high [lindex $columns end]
  lassign $::trunk_enclosure(M5,M6) tx1 ty1 tx2 ty2
  lassign $::trunk_enclosure(M6,M6) ex1 ey1 ex2 ey2
  lassign $::trunk_enclosure(M6,M7) fx1 fy1 fx2 fy2
  set half $::trunk_half(M6)
  set shapes [list \
    [list M6 [expr {min($x + $tx1, $low + $ex1)}] [expr {$y - $half}] [expr {max($x + $tx2, $high + $ex2)}] [expr {$y + $half}]] \
    [list M6 [expr {$low + $ex1}] [expr {$partner - $half}] [expr {$high + $ex2}] [expr {$partner + $half}]]]
  if {$strap != $xs && $strap != $xs2} {
    lappend shapes [list M7 [expr {$strap + $fx1}] [expr {min($y, $partner) + $fy1}] [expr {$strap + $fx2}] \
      [expr {max($y, $partner) + $fy2}]]
  }
  return $shapes
}

# route of one net as strand pairs, in the form of trunk_plan
proc trunk_plan_pair {net} {
  set owner [$net getName]
  lassign [trunk_start $net] ok options xs_fixed spines detail
  if {!$ok} {
    return [list 0 $options $xs_fixed]
  }
  lassign $::trunk_enclosure(M6,M7) fx1 fy1 fx2 fy2
  set step [expr {2 * $::trunk_pitch7}]

  # A failing net tries every pair in reach, several seconds each on a
  # branch net, so only the 200 spine tracks nearest the middle are tried.
  foreach xs [lrange $spines 0 199] {
    set xs2 [expr {$xs + $step}]
    set picked {}
    set cuts {}
    set ys {}
    foreach choices $options {
      set chosen {}
      foreach stack $choices {
        lassign $stack start x1 y2 x3 y4 x5 y6
        if {$start eq "port7"} {
          set chosen [concat $stack [list {} {}]]
          set added {}
          lappend ys $y6
          break
        }
        foreach partner [trunk_partners $y6] {
          foreach strap [trunk_straps $x5 $xs $xs2] {
            set added [trunk_pair_cuts $y6 $partner $strap $xs $xs2]
            if {[trunk_cuts_clear $cuts $added]
              && [trunk_all_clear [trunk_pair_shapes $x5 $y6 $partner $strap $xs $xs2] $owner]} {
              set chosen [concat $stack [list $partner $strap]]
              break
            }
          }
          if {$chosen ne ""} {
            break
          }
        }
        if {$chosen ne ""} {
          set cuts [concat $cuts $added]
          lappend ys $y6 $partner
          break
        }
      }
      if {$chosen eq ""} {
        set picked {}
        break
      }
      lappend picked $chosen
    }
    if {$picked eq ""} {
      continue
    }
    set ymin [tcl::mathfunc::min {*}$ys]
    set ymax [tcl::mathfunc::max {*}$ys]
    set clear 1
    foreach x [list $xs $xs2] {
      if {![trunk_clear M7 [expr {$x + $fx1}] [expr {$ymin + $fy1 - 40}] [expr {$x + $fx2}] [expr {$ymax + $fy2 + 40}] $owner]} {
        set clear 0
      }
    }
    if {$clear} {
      return [list 1 [list $picked $xs $xs2 $ymin $ymax]]
    }
  }
  return [list 0 "no pair of M7 spines that every stack top reaches on M6" $detail]
}

# wires of a net planned as strand pairs
proc trunk_write_pair {net plan} {
  lassign $plan stacks xs xs2 ymin ymax
  set owner [$net getName]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set written [dict create]
  set length6 0
  set length7 0
  foreach stack $stacks {
    lassign $stack start x1 y2 x3 y4 x5 y6 shapes patches partner strap
    if {$start eq "port7"} {
      continue
    }
    if {$start ne "port"} {
      trunk_write_stack $encoder $stack $owner
    }

    # strands, strap and cuts
    set columns [lsort -integer -unique [list $strap $xs $xs2]]
    set low [lindex $columns 0]
    set high [lindex $columns end]
    $encoder newPath $::trunk_layer(M6) $::trunk_wire_type
    $encoder addPoint [expr {min($x5, $low)}] $y6
    $encoder addPoint [expr {max($x5, $high)}] $y6
    $encoder newPath $::trunk_layer(M6) $::trunk_wire_type
    $encoder addPoint $low $partner
    $encoder addPoint $high $partner
    incr length6 [expr {max($x5, $high) - min($x5, $low) + $high - $low}]
    if {$strap != $xs && $strap != $xs2} {
      $encoder newPath $::trunk_layer(M7) $::trunk_wire_type
      $encoder addPoint $strap $y6
      $encoder addPoint $strap $partner
      incr length7 [expr {abs($partner - $y6)}]
    }
    foreach cut [trunk_pair_cuts $y6 $partner $strap $xs $xs2] {
      if {[dict exists $written [join $cut ,]]} {
        continue
      }
      dict set written [join $cut ,] 1
      $encoder newPath $::trunk_layer(M6) $::trunk_wire_type
      $encoder addPoint {*}$cut
      $encoder addTechVia $::trunk_via(M6)
    }
    foreach shape [trunk_pair_shapes $x5 $y6 $partner $strap $xs $xs2] {
      trunk_add {*}$shape $owner
    }
  }

  # spines
  lassign $::trunk_enclosure(M6,M7) fx1 fy1 fx2 fy2
  foreach x [list $xs $xs2] {
    $encoder newPath $::trunk_layer(M7) $::trunk_wire_type
    $encoder addPoint $x $ymin
    $encoder addPoint $x $ymax
    trunk_add M7 [expr {$x + $fx1}] [expr {$ymin + $fy1}] [expr {$x + $fx2}] [expr {$ymax + $fy2}] $owner
    incr length7 [expr {$ymax - $ymin}]
  }
  $encoder end
  return [list $length6 $length7]
}

# Each pre-routed net keeps its plan in a property of the database, so that
# a later stage can write the same wires again. In run r18 the incremental
# global router of the repair at global routing dropped the wires of 8 of
# the 379 nets, whose cells had neither moved nor changed.
proc trunk_save_plan {net form plan} {
  set property [odb::dbStringProperty_find $net trunk_plan]
  if {$property ne "NULL"} {
    $property setValue [list $form $plan]
  } else {
    odb::dbStringProperty_create $net trunk_plan [list $form $plan]
  }
}

# With ::trunk_restore set (the detailed-routing stage's hook and the ECO
# stage), only the nets that have a plan but lost their wires are written
# again, from the plan, and the pre-route ends there. Nets named in
# ::trunk_restore_skip (whose pins changed or moved in the ECO) are left.
if {[info exists ::trunk_restore] && $::trunk_restore} {
  set restored {}
  foreach net $trunk_nets {
    set property [odb::dbStringProperty_find $net trunk_plan]
    if {$property eq "NULL" || [$net getWire] ne "NULL"
        || ([info exists ::trunk_restore_skip] && [$net getName] in $::trunk_restore_skip)} {
      continue
    }
    lassign [$property getValue] form plan
    if {$form eq "pair"} {
      trunk_write_pair $net $plan
    } else {
      trunk_write $net $plan
    }
    lappend restored [$net getName]
  }
  set ::trunk_restored $restored
  utl::info FLW 784 "Trunk routing: [llength $restored] pre-routed nets that had lost their wires written again\
    from their plans[expr {[llength $restored] ? ": [join $restored {, }]" : ""}]."
  return
}

# Nets are routed smallest first, so that a tap net's short spine is not
# pushed aside by a longer one.
set order {}
foreach net $trunk_nets {
  set box [$net getTermBBox]
  lappend order [list [expr {[$box dx] + [$box dy]}] $net]
}

# A trunk pin without a legal stack where its cell stands moves its cell
# along the row, up to sixteen sites either way, to the nearest place where
# the cell is two sites clear of every other cell (which keeps the padding
# of both) and the pin has a stack.
proc trunk_place_clear {inst x y} {
  set master [$inst getMaster]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set margin [expr {2 * [$site getWidth]}]
  set x1 [expr {$x - $margin}]
  set x2 [expr {$x + [$master getWidth] + $margin}]
  set y2 [expr {$y + [$master getHeight]}]
  set inside 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && [$box yMax] >= $y2 && [$box xMin] <= $x && [$box xMax] >= $x + [$master getWidth]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  # A cell of a placement region's group stays inside the region (run r17's
  # legalization check stopped on clock_tap_90, moved one site out of the
  # bank channel that its group fills), and any other cell stays out of
  # every exclusive region.
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
  if {$region ne "NULL"} {
    set within 0
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && [$box xMax] >= $x + [$master getWidth] && [$box yMin] <= $y && [$box yMax] >= $y2} {
        set within 1
        break
      }
    }
    if {!$within} {
      return 0
    }
  } else {
    foreach other_region [[ord::get_db_block] getRegions] {
      if {[$other_region getRegionType] ne "EXCLUSIVE"} {
        continue
      }
      foreach box [$other_region getBoundaries] {
        if {[$box xMin] < $x + [$master getWidth] && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
          return 0
        }
      }
    }
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}
set ::trunk_moved {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[llength [trunk_stacks $iterm [$net getName] 1]] > 0} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x0 y0
    set step [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach k {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16} {
      set x [expr {$x0 + $k * $step}]
      if {![trunk_place_clear $inst $x $y0]} {
        continue
      }
      $inst setLocation $x $y0
      if {[llength [trunk_stacks $iterm [$net getName] 1]] > 0} {
        lappend ::trunk_moved [format "%s moved %d sites for a stack on %s" [$inst getName] $k [$iterm getName]]
        break
      }
      $inst setLocation $x0 $y0
    }
  }
}

# A stack is reserved on every pin first, also on the nets left to the
# router, so that no wire of an earlier net runs over a pin whose stack
# can only reach one M6 track.
set reserved 0
foreach entry [lsort -integer -index 0 $order] {
  set net [lindex $entry 1]
  foreach iterm [$net getITerms] {
    set stack [lindex [trunk_stacks $iterm [$net getName] 1] 0]
    if {$stack ne ""} {
      foreach shape [lindex $stack 7] {
        trunk_add {*}$shape [$net getName]
      }
      incr reserved
    }
  }
}

set routed 0
set paired 0
set single 0
set ::doglegs 0
set left {}
set wire6 0
set wire7 0
foreach entry [lsort -integer -index 0 $order] {
  set net [lindex $entry 1]
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    lappend left [list $name "wires already" ""]
    continue
  }

  # The router spaces other shapes from pre-routed strands by the rule's
  # doubled spacing, blockages of reserved tracks included
  # (tests/cases/trunk_route), so the rule comes off once the net is routed.
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lassign [trunk_plan_pair $net] ok plan detail
    if {$ok} {
      lassign [trunk_write_pair $net $plan] length6 length7
      trunk_save_plan $net pair $plan
      $net setNonDefaultRule NULL
      incr wire6 $length6
      incr wire7 $length7
      incr routed
      incr paired
      continue
    }
    # A net that finds no pair is routed as one minimum-width wire, the form
    # that the extraction reads a wider wire in as well, and its rule comes
    # off too; only a net that finds neither form is left to the router.
    set pair_failure "[$rule getName], $plan"
    lassign [trunk_plan $net] ok plan detail
    if {!$ok} {
      lappend left [list $name "$pair_failure; single wire: $plan" $detail]
      continue
    }
    lassign [trunk_write $net $plan] length6 length7
    trunk_save_plan $net single $plan
    $net setNonDefaultRule NULL
    incr wire6 $length6
    incr wire7 $length7
    incr routed
    incr single
    continue
  }
  lassign [trunk_plan $net] ok plan detail
  if {!$ok} {
    lappend left [list $name $plan $detail]
    continue
  }
  lassign [trunk_write $net $plan] length6 length7
  trunk_save_plan $net single $plan
  incr wire6 $length6
  incr wire7 $length7
  incr routed
}

# The cells on pre-routed nets are held in place (FIRM). In run r16 the
# legalization after the repair at global routing moved ten of them by a
# row or a few sites, and the incremental global router then dropped the
# wires of their 18 nets, which the detailed router routed below M6
# (210 pieces, make check-rules on that run's routed database).
set held 0
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
}

# report
set um [expr {double($dbu)}]
set lines [list [format "%d of %d trunk nets routed, %d left to the router, %d stacks reserved" \
  $routed [llength $trunk_nets] [llength $left] $reserved] \
  [format "wire added: %.1f um on M6, %.1f um on M7" [expr {$wire6 / $um}] [expr {$wire7 / $um}]] \
  [format "%d nets routed as strand pairs, their non-default rule taken off" $paired] \
  [format "%d nets under a non-default rule routed as single wires, their rule taken off" $single] \
  [format "%d stubs with a dogleg" $::doglegs] \
  [format "%d cells moved for a stack" [llength $::trunk_moved]] {*}[lmap line $::trunk_moved { string cat "  " $line }] \
  [format "%d cells on pre-routed nets held in place (FIRM)" $held]]
set kinds [dict create]
foreach entry $left {
  dict incr kinds [lindex $entry 1]
}
dict for {kind count} $kinds {
  lappend lines "left, $kind: $count"
}
foreach entry [lsort -index 0 $left] {
  lassign $entry name kind detail
  lappend lines "  $name: $kind [string trim $detail]"
}
utl::info FLW 783 [format "Trunk routing: %d of %d trunk nets routed, %d left to the router, %.1f um on M6\
  and %.1f um on M7." $routed [llength $trunk_nets] [llength $left] [expr {$wire6 / $um}] [expr {$wire7 / $um}]]
if {[info exists ::env(REPORTS_DIR)]} {
  set report [open [file join $::env(REPORTS_DIR) trunk_route.rpt] w]
  puts $report [join $lines \n]
  close $report
}
puts [join $lines \n]
