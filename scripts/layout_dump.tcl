# Outline, regions, macros, cells, M8/M9 straps and pins of a database, as boxes for scripts/layout_picture.py

read_db $::env(PIC_ODB)
set block [ord::get_db_block]
set out [open $::env(PIC_DUMP) w]
proc box {b} { return "[$b xMin] [$b yMin] [$b xMax] [$b yMax]" }
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach r [$block getRegions] { foreach b [$r getBoundaries] { puts $out "region [$r getName] [box $b]" } }
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set m [$inst getMaster]
  if {[$m isBlock]} {
    # pin side: left edge in R0, right edge in MY
    puts $out "macro [$inst getName] [$inst getOrient] [box [$inst getBBox]]"
  } else {
    set kind cell
    if {[$m getType] eq "CORE_WELLTAP"} { set kind tap }
    if {[$inst getGroup] ne "NULL"} { set kind member }
    puts $out "$kind [box [$inst getBBox]]"
  }
}
foreach netname {VDD VSS} {
  foreach sw [[$block findNet $netname] getSWires] { foreach b [$sw getWires] {
    if {[$b isVia]} continue
    set l [[$b getTechLayer] getName]
    if {$l in {M8 M9}} { puts $out "strap $netname $l [box $b]" }
  } }
}
foreach bt [$block getBTerms] {
  if {[$bt getSigType] in {POWER GROUND}} continue
  foreach p [$bt getBPins] { puts $out "pin [$bt getName] [box [$p getBBox]]" }
}
close $out
