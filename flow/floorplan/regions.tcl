# Placement regions of the four bank channels

set block [ord::get_db_block]

# banks by master, west to east
set channel_banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram7_2048x39" } {
    lappend channel_banks [list [[$inst getBBox] xMin] $inst]
  }
}
set channel_banks [lmap entry [lsort -integer -index 0 $channel_banks] { lindex $entry 1 }]

# Each channel holds the queues and merge logic of the two banks that face
# it. The region keeps a lane free along each row of SRAM pins, because the
# legalizer will not move later hold and clock buffers out of a region
# across the length of a bank.
set lane [expr { round(4.0 * [$block getDbUnitsPerMicron]) }]

# The detailed placer crashes on a region edge off the site grid.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc regions_snap { value origin step direction } {
  set steps [expr { double($value - $origin) / $step }]
  set steps [expr { $direction eq "up" ? int(ceil($steps)) : int(floor($steps)) }]
  return [expr { $origin + $steps * $step }]
}

set channel_index 0
foreach {west east} $channel_banks {
  set name "bank_channel_$channel_index"
  set west_box [$west getBBox]
  set east_box [$east getBBox]

  set region [$block findRegion $name]
  if { $region eq "NULL" } {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region \
      [regions_snap [expr { [$west_box xMax] + $lane }] [$core xMin] $site_width up] \
      [regions_snap [$west_box yMin] [$core yMin] $row_height up] \
      [regions_snap [expr { [$east_box xMin] - $lane }] [$core xMin] $site_width down] \
      [regions_snap [$east_box yMax] [$core yMin] $row_height down]
  }
  set group [$block findGroup $name]
  if { $group eq "NULL" } {
    set group [odb::dbGroup_create $region $name]
  }

  set banks_here {}
  foreach bank [list $west $east] {
    if { [regexp {g_bank\\?\[(\d+)\\?\]} [$bank getName] -> bank_index] } {
      lappend banks_here $bank_index
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if { [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [regexp {^g_bank\\?\[(\d+)\\?\]\.u_bank(_merge)?[/.]} [$inst getName] -> bank_index]
      && $bank_index in $banks_here } {
      $group addInst $inst
      incr added
    }
  }

  utl::info FLW 741 "$name: [llength [$group getInsts]] cells ($added added)."
  incr channel_index
}
