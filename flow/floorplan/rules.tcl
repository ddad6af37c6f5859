# Product rules, applied at the floorplan and before every legalization

if { [info exists ::env(PRODUCT_RULES)] } {
  set ::product_rules_file $::env(PRODUCT_RULES)
} else {
  set ::product_rules_file [file normalize \
    [file join [file dirname [info script]] .. .. build rules product_rules.tcl]]
}
if { ![file exists $::product_rules_file] } {
  utl::error FLW 701 "No rule set at $::product_rules_file: run scripts/product_rules.py first."
}
source $::product_rules_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# The rule set holds track positions for one die, so a die of another size
# would leave the real fifth tracks open.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach have $die_box want $::product_rules(die) {
  if { abs($have - round($want * $dbu)) > 0 } {
    utl::error FLW 702 "Die [lmap v $die_box { expr { $v / double($dbu) } }] differs from\
      the rule set's die $::product_rules(die): rerun scripts/product_rules.py."
  }
}

# reserved M5 and M6 tracks
foreach layer_name $::product_rules(reserved_layers) {
  set layer [$tech findLayer $layer_name]
  set half_width [expr { round($::product_rules($layer_name,width) * $dbu) / 2 }]
  set vertical [expr { $::product_rules($layer_name,direction) eq "VERTICAL" }]

  set existing [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne $layer } {
      continue
    }
    if { $vertical } {
      dict set existing [expr { ([$box xMin] + [$box xMax]) / 2 }] 1
    } else {
      dict set existing [expr { ([$box yMin] + [$box yMax]) / 2 }] 1
    }
  }

  set created 0
  foreach position $::product_rules($layer_name,reserved) {
    set center [expr { round($position * $dbu) }]
    if { [dict exists $existing $center] } {
      continue
    }
    if { $vertical } {
      odb::dbObstruction_create $block $layer \
        [expr { $center - $half_width }] [$die yMin] [expr { $center + $half_width }] [$die yMax]
    } else {
      odb::dbObstruction_create $block $layer \
        [$die xMin] [expr { $center - $half_width }] [$die xMax] [expr { $center + $half_width }]
    }
    incr created
  }
  utl::info FLW 703 "$layer_name: [llength $::product_rules($layer_name,reserved)] reserved tracks,\
    $created blockages added."
}

# padding of cells with six or more signal pins
set padded_masters {}
foreach master_name $::product_rules(padded_masters) {
  set master [[ord::get_db] findMaster $master_name]
  if { $master ne "NULL" } {
    lappend padded_masters $master_name
  }
}
if { [llength $padded_masters] > 0 } {
  set_placement_padding -masters $padded_masters \
    -left $::product_rules(padding_sites) -right $::product_rules(padding_sites)
}
utl::info FLW 704 "Padding of $::product_rules(padding_sites) site on [llength $padded_masters] masters."

# clock trunks on M6 and M7
set_routing_layers -clock [join $::product_rules(trunk_layers) -]

# The global router keeps a clock net to the trunk layers only while it
# drives no register clock pin, and it counts an SRAM clock pin as one.
# Such nets must share a net with flip-flops, so list any that do not.
set register_masters [dict create]
foreach name $::product_rules(register_masters) {
  dict set register_masters $name 1
}
set clock_gate_masters [dict create]
foreach name $::product_rules(clock_gate_masters) {
  dict set clock_gate_masters $name 1
}
set pending {}
foreach clock_name {clk aclk} {
  set port [$block findBTerm $clock_name]
  if { $port ne "NULL" && [$port getNet] ne "NULL" } {
    lappend pending [$port getNet]
  }
}
set visited [dict create]
set sram_only {}
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  set has_register 0
  set has_sram 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if { [dict exists $register_masters $master_name] } {
      set has_register 1
    } elseif { [$master isBlock] } {
      set has_sram 1
    } else {
      set inputs 0
      set outputs {}
      foreach other [$inst getITerms] {
        if { [$other getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$other isOutputSignal] } {
          lappend outputs $other
        } else {
          incr inputs
        }
      }
      set follows [expr { [dict exists $clock_gate_masters $master_name] || $inputs == 1 }]
      if { $follows && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL" } {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  if { $has_sram && !$has_register } {
    lappend sram_only [$net getName]
  }
}
if { [llength $sram_only] > 0 } {
  utl::warn FLW 705 "[llength $sram_only] clock nets drive SRAM clock pins and no register, so the\
    global router will not hold them to [join $::product_rules(trunk_layers) { and }]: $sram_only"
}
