# Share of SLVT cells in a placed or routed database, against the 32% limit
#
# Run through the flow (make check-vt), which gives the flow's environment,
# or set CHECK_ODB to check another stage. CHECK_BAD_INPUT=1 moves every LVT
# cell to its SLVT twin before counting, and the check must then fail.

set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set limit_pct 32.0
read_db $design

set db [ord::get_db]
set block [ord::get_db_block]

# standard cells by threshold flavour
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(SRAM|SL|L|R)$} $name -> flavour]} {
    continue
  }
  if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  if {[info exists ::env(CHECK_BAD_INPUT)] && $::env(CHECK_BAD_INPUT) && $flavour eq "L"} {
    set twin [$db findMaster [regsub {_L$} $name _SL]]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      set flavour SL
    }
  }
  dict incr counts $flavour
  incr total
}

if {$total == 0} {
  puts "FAIL: no standard cells found in $design"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "design %s" $design]
puts [format "cells %d: LVT %d, SLVT %d, RVT %d, SRAM %d" $total \
  [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts SRAM]]
puts [format "SLVT share %.1f%%, limit %.1f%%" $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL: SLVT share above the limit"
  exit 1
}
puts "check_vt_share: passed"
