# Before the clock tree: SRAM clock pins off the clock, large clock gates split, shared settings

source $::env(PRODUCT_RULES)
set block [ord::get_db_block]

# The tree builder puts the SRAMs on a macro tree of their own, whose last
# nets drive an SRAM and no register, against product rule 1. The pins come
# off here, and clock.tcl hangs them on leaf nets.
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    $pin disconnect
    incr released
  }
}
utl::info FLW 751 "$released SRAM clock pins taken off the clock for the tree."

# Sinks as {iterm x y}, cut into count groups of nearly equal size by
# halving along the longer side.
proc clock_split {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [clock_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [clock_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# A clock gate over a whole demapper stage (up to 1,174 flops) gets a tree
# that takes 160 to 230 ps below it, and the tree builder then delays every
# other branch to match. Each gate drives at most this many flops, from
# copies placed among them, so every gated group is two levels deep.
set group_limit 100
set split_gates 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::product_rules(clock_gate_masters)} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [expr {([llength $sinks] + $group_limit - 1) / $group_limit}]
  if {$count <= 1} {
    continue
  }
  set groups [clock_split $sinks $count]
  set index 0
  foreach group $groups {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$index == 0} {
      set gate $inst
      set gate_net $net
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_$index"]
      set gate_net [odb::dbNet_create $block "[$net getName]_$index"]
      $gate_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$gate findITerm [[$output getMTerm] getName]] connect $gate_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $gate_net
      }
      incr copies
    }
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    incr index
  }
  incr split_gates
}
utl::info FLW 756 "$split_gates clock gates split, $copies copies added, at most $group_limit flops a gate."

source $::env(FLOW_DIR)/setup.tcl
