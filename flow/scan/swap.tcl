# Scan flip-flops in place of plain ones
#
# scan_replace crashes on ASAP7, so each DFFHQNxN is rebuilt as SDFHxN by
# hand. Both have QN only and the same D and CLK pins. SE goes to scan_en,
# SI stays open until the chains are stitched after global placement.

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    utl::error FLW 901 "scan_en port not found"
  }
  set enable [$enable_port getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
  }

  set swapped 0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      if {[string match "DFF*" $name] || [string match "DHL*" $name] || [string match "DLL*" $name]} {
        lappend others "[$inst getName] ($name)"
      }
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 902 "no scan twin for $name"
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  utl::info FLW 903 "scan swap: $swapped flip-flops replaced by SDFH"
  if {[llength $others]} {
    utl::error FLW 904 "[llength $others] flip-flops or latches have no scan twin: [lrange $others 0 9]"
  }
}

scan_swap
