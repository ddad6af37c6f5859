# Via stacks from the M9 straps down to the rails and the SRAM supply pins

if { ![info exists ::product_rules(die)] } {
  source [file join [file dirname [info script]] rules.tcl]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc stacks_layer { name } {
  return [[[ord::get_db] getTech] findLayer $name]
}

# Default single-cut via between a routing layer and the one above it.
proc stacks_via { bottom } {
  set tech [[ord::get_db] getTech]
  set bottom_level [[stacks_layer $bottom] getRoutingLevel]
  foreach via [$tech getVias] {
    if { ![$via isDefault] } {
      continue
    }
    if { [[$via getBottomLayer] getRoutingLevel] == $bottom_level
      && [[$via getTopLayer] getRoutingLevel] == $bottom_level + 1 } {
      return $via
    }
  }
  utl::error FLW 731 "No default via above $bottom."
}

# Extent of a via's metal on one layer, along x or y.
proc stacks_via_extent { via layer axis } {
  set extent 0
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] eq $layer } {
      if { $axis eq "x" } {
        set extent [expr { max($extent, [$box xMax] - [$box xMin]) }]
      } else {
        set extent [expr { max($extent, [$box yMax] - [$box yMin]) }]
      }
    }
  }
  return $extent
}

# Landing pad length along the layer's direction: the via metal, and enough for the minimum area.
proc stacks_pad_length { layer_name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [stacks_layer $layer_name]
  set axis [expr { [$layer getDirection] eq "VERTICAL" ? "y" : "x" }]
  set length [expr { int(ceil([$layer getArea] * $dbu * $dbu / [$layer getWidth])) }]
  foreach via $::stacks(vias) {
    set length [expr { max($length, [stacks_via_extent $via $layer $axis]) }]
  }
  return [expr { $length + $length % 2 }]
}

proc stacks_rect { swire layer_name x1 y1 x2 y2 } {
  odb::dbSBox_create $swire [stacks_layer $layer_name] $x1 $y1 $x2 $y2 STRIPE
}

proc stacks_square { swire layer_name x y size } {
  set half [expr { $size / 2 }]
  stacks_rect $swire $layer_name [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
}

proc stacks_pad { swire layer_name x y } {
  set layer [stacks_layer $layer_name]
  set half_width [expr { [$layer getWidth] / 2 }]
  set half_length [expr { $::stacks(pad,$layer_name) / 2 }]
  if { [$layer getDirection] eq "VERTICAL" } {
    stacks_rect $swire $layer_name [expr { $x - $half_width }] [expr { $y - $half_length }] \
      [expr { $x + $half_width }] [expr { $y + $half_length }]
  } else {
    stacks_rect $swire $layer_name [expr { $x - $half_length }] [expr { $y - $half_width }] \
      [expr { $x + $half_length }] [expr { $y + $half_width }]
  }
}

# free tracks
proc stacks_free_tracks { layer_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [stacks_layer $layer_name]
  set grid [$block findTrackGrid $layer]
  set reserved [dict create]
  foreach position $::product_rules($layer_name,reserved) {
    dict set reserved [expr { round($position * $dbu) }] 1
  }
  set positions [expr { [$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY] }]
  set free {}
  set pitch [expr { [lindex $positions 1] - [lindex $positions 0] }]
  foreach position $positions {
    if { ![dict exists $reserved $position] } {
      lappend free $position
    }
  }
  return [list $free $pitch $reserved]
}

set ::stacks(vias) {}
foreach layer_name {M2 M3 M4 M5 M6 M7 M8} {
  set ::stacks(via,$layer_name) [stacks_via $layer_name]
  lappend ::stacks(vias) $::stacks(via,$layer_name)
}
foreach layer_name {M3 M4 M5 M6 M7} {
  set ::stacks(pad,$layer_name) [stacks_pad_length $layer_name]
}

# The GDS rules are stricter on M8 than the LEF. A short M8 shape must be
# 60 nm wide, and keep 1 um from any M8 edge longer than 1 um (M8.W.2, M8.S.8),
# so the M8 pad is square and stays 1 um clear of the M8 straps.
set m8 [stacks_layer M8]
set ::stacks(m8_pad) [expr { int(ceil(sqrt([$m8 getArea]) * $dbu)) }]
set ::stacks(m8_pad) [expr { $::stacks(m8_pad) + $::stacks(m8_pad) % 2 }]
set ::stacks(m8_clearance) [expr { $::stacks(m8_pad) / 2 + round(1.0 * $dbu) }]
lassign [stacks_free_tracks M5] m5_free m5_pitch m5_reserved
lassign [stacks_free_tracks M6] m6_free m6_pitch m6_reserved

# straps, rails and SRAM pins
set straps {}
set m8_straps {}
set targets {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if { $layer_name eq "M9" } {
        lappend straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif { $layer_name eq "M8" } {
        lappend m8_straps [list $net_name [$box yMin] [$box yMax]]
      } elseif { $layer_name eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN" } {
        lappend targets [list $net_name M2 [expr { ([$box yMin] + [$box yMax]) / 2 }] \
          [$box xMin] [$box xMax]]
      }
    }
  }
}
set sram_count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr sram_count
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net_name [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getName] ne "M4" } {
        continue
      }
      lappend targets [list $net_name M4 [expr { ([$rect yMin] + [$rect yMax]) / 2 }] \
        [$rect xMin] [$rect xMax] [$inst getName]]
    }
  }
}

# Two columns a strap, each on a free M5 track with both neighbours free,
# so that no single via stack feeds a rail crossing alone.
set column_offset [expr { round(0.24 * $dbu) }]
set half_m8 [expr { $::stacks(m8_pad) / 2 }]
set columns {}
foreach strap $straps {
  lassign $strap net_name x1 x2 y1 y2
  set middle [expr { ($x1 + $x2) / 2 }]
  foreach target [list [expr { $middle - $column_offset }] [expr { $middle + $column_offset }]] {
    set best ""
    foreach x $m5_free {
      if { $x - $half_m8 < $x1 || $x + $half_m8 > $x2 } {
        continue
      }
      if { [dict exists $m5_reserved [expr { $x - $m5_pitch }]]
        || [dict exists $m5_reserved [expr { $x + $m5_pitch }]] } {
        continue
      }
      if { $best eq "" || abs($x - $target) < abs($best - $target) } {
        set best $x
      }
    }
    if { $best eq "" } {
      utl::error FLW 732 "No column for the $net_name strap at [expr { $x1 / double($dbu) }]."
    }
    lappend columns [list $net_name $best $y1 $y2]
  }
}

# A stack lands on M6 on a free track. On M8 it lands inside a strap of its
# own net, or on a pad clear of every strap. Landings in one column are
# shared, or far enough apart for the M8 pads.
set ::stacks(m8_straps) [lsort -integer -index 1 $m8_straps]
set ::stacks(m8_enclosure) [expr { [stacks_via_extent $::stacks(via,M7) $m8 y] / 2 }]
set ::stacks(m5_end) [expr { max([stacks_via_extent $::stacks(via,M4) [stacks_layer M5] y],
  [stacks_via_extent $::stacks(via,M5) [stacks_layer M5] y]) / 2 }]
set ::stacks(m5_gap) [expr { 2 * [[stacks_layer M5] getSpacing] }]
set ::stacks(m6_free) $m6_free
set ::stacks(landing_gap) [expr { 3 * $m6_pitch }]
set ::stacks(max_jog) [expr { round(1.6 * $dbu) }]

# Landing track for a stack from height y in a column, whether it needs an
# M8 pad, and whether an earlier stack already lands there.
proc stacks_landing { net_name y column_index column_low column_high } {
  set start [lsearch -integer -sorted -bisect $::stacks(m6_free) $y]
  set candidates {}
  for { set index [expr { max(0, $start - 40) }] } { $index <= $start + 40 } { incr index } {
    set track [lindex $::stacks(m6_free) $index]
    if { $track eq "" || abs($track - $y) > $::stacks(max_jog) } {
      continue
    }
    if { $track - $::stacks(m8_pad) < $column_low || $track + $::stacks(m8_pad) > $column_high } {
      continue
    }
    lappend candidates [list [expr { abs($track - $y) }] $track]
  }
  set first [lsearch -integer -sorted -bisect -index 1 $::stacks(m8_straps) \
    [expr { $y - $::stacks(max_jog) - 2 * $::stacks(m8_clearance) }]]
  set straps [lrange $::stacks(m8_straps) [expr { max(0, $first) }] [expr { $first + 4 }]]
  set landings [dict get $::stacks(landings) $column_index]
  foreach candidate [lsort -integer -index 0 $candidates] {
    set track [lindex $candidate 1]
    set on_strap 0
    set near_strap 0
    foreach strap $straps {
      lassign $strap strap_net low high
      if { $strap_net eq $net_name && $track - $::stacks(m8_enclosure) >= $low
        && $track + $::stacks(m8_enclosure) <= $high } {
        set on_strap 1
      } elseif { $track + $::stacks(m8_clearance) > $low && $track - $::stacks(m8_clearance) < $high } {
        set near_strap 1
      }
    }
    if { $near_strap && !$on_strap } {
      continue
    }
    set spaced 1
    foreach landing [lrange $landings end-3 end] {
      if { $landing != $track && abs($landing - $track) < $::stacks(landing_gap) } {
        set spaced 0
      }
    }
    if { $spaced } {
      return [list $track [expr { !$on_strap }] [expr { $track in $landings }]]
    }
  }
  return ""
}

set swires [dict create]
foreach net_name {VDD VSS} {
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set ::stacks(landings) [dict create]
set segments [dict create]
for { set index 0 } { $index < [llength $columns] } { incr index } {
  dict set ::stacks(landings) $index {}
  dict set segments $index {}
}

set built [dict create M2 0 M4 0]
set jogs 0
set failed {}
set unconnected_rails 0
set pad_margin [expr { $::stacks(pad,M4) / 2 }]
set half_width [expr { [[stacks_layer M5] getWidth] / 2 }]
foreach target [lsort -integer -index 2 $targets] {
  lassign $target net_name layer_name y x1 x2 owner
  set swire [dict get $swires $net_name]
  set stacks_here 0
  set index -1
  foreach column $columns {
    incr index
    lassign $column column_net x column_y1 column_y2
    if { $column_net ne $net_name || $x - $pad_margin < $x1 || $x + $pad_margin > $x2
      || $y < $column_y1 || $y > $column_y2 } {
      continue
    }
    set landing [stacks_landing $net_name $y $index $column_y1 $column_y2]
    if { $landing eq "" } {
      lappend failed [list $net_name $layer_name [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      continue
    }
    lassign $landing track pad shared
    if { abs($track - $y) > $m6_pitch / 2 } {
      incr jogs
    }

    # from the rail or the pin up to M5
    if { $layer_name eq "M2" } {
      odb::dbSBox_create $swire $::stacks(via,M2) $x $y STRIPE
      stacks_pad $swire M3 $x $y
      odb::dbSBox_create $swire $::stacks(via,M3) $x $y STRIPE
      stacks_pad $swire M4 $x $y
    }
    odb::dbSBox_create $swire $::stacks(via,M4) $x $y STRIPE

    # M5 carries the stack to its M6 track, merging with a neighbour it would nearly touch
    set low [expr { min($y, $track) - $::stacks(m5_end) }]
    set high [expr { max($y, $track) + $::stacks(m5_end) }]
    if { $high - $low < $::stacks(pad,M5) } {
      set middle [expr { ($low + $high) / 2 }]
      set low [expr { $middle - $::stacks(pad,M5) / 2 }]
      set high [expr { $middle + $::stacks(pad,M5) / 2 }]
    }
    foreach previous [lrange [dict get $segments $index] end-3 end] {
      lassign $previous previous_low previous_high
      if { $low > $previous_high && $low - $previous_high < $::stacks(m5_gap) } {
        set low $previous_high
      }
      if { $high < $previous_low && $previous_low - $high < $::stacks(m5_gap) } {
        set high $previous_low
      }
    }
    stacks_rect $swire M5 [expr { $x - $half_width }] $low [expr { $x + $half_width }] $high
    dict lappend segments $index [list $low $high]

    # M6 up to the strap, unless another stack already lands here
    if { !$shared } {
      odb::dbSBox_create $swire $::stacks(via,M5) $x $track STRIPE
      stacks_pad $swire M6 $x $track
      odb::dbSBox_create $swire $::stacks(via,M6) $x $track STRIPE
      stacks_pad $swire M7 $x $track
      odb::dbSBox_create $swire $::stacks(via,M7) $x $track STRIPE
      if { $pad } {
        stacks_square $swire M8 $x $track $::stacks(m8_pad)
        odb::dbSBox_create $swire $::stacks(via,M8) $x $track STRIPE
      }
      dict lappend ::stacks(landings) $index $track
    }

    dict incr built $layer_name
    incr stacks_here
  }
  if { $stacks_here == 0 } {
    if { $layer_name eq "M2" } {
      incr unconnected_rails
    }
    utl::warn FLW 733 "No stack reaches the $net_name $layer_name shape at\
      [expr { $x1 / double($dbu) }] [expr { $y / double($dbu) }] $owner"
  }
}

utl::info FLW 734 "Via stacks: [dict get $built M2] to rails, [dict get $built M4] to $sram_count SRAMs,\
  $jogs with a jog past the nearest M6 track, [llength $failed] crossings without a landing,\
  $unconnected_rails rails without a stack."
