source $::env(FLOW_DIR)/outline.tcl

# Chains are cut by clock domain, so none needs a lockup latch. Within a
# domain the flops are split into vertical stripes of equal count, and each
# chain runs north through the west half of its stripe and back south
# through the east half, so both its ends lie on the same edge.

proc scan_clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }

    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }

    # clock gates pass CLK, buffers and inverters their only input
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        return {}
      }
      set iterm [lindex $inputs 0]
      if {[string match *inv* [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
    }
  }
  return {}
}

proc scan_serpentine {units band direction} {
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
  }
  set order [lsort -integer [dict keys $rows]]
  if {$direction < 0} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach row $order {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
    set eastward [expr {!$eastward}]
  }
  return $result
}

# the buffer that is the only load of a net, if any
proc scan_port_buffer {net} {
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return {}
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return {}
  }
  return $inst
}

proc scan_buffer_driver {net} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

# removes a tie or buffer whose output no longer drives anything
proc scan_prune {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      return
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(tielo|tiehi|buf_|inv_)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_prune $input
  }
}

# splits items {x y ...} by medians into groups of at most size
proc scan_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_groups [lrange $sorted $half end] $size]]
}

# flops by clock root, with synchronizer stages kept together
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set first_stage {(^|[./])stage_1(\\?\[|\$|$)}
set second_stage [dict create]
foreach inst $flops {
  if {![regexp $first_stage [$inst getName]]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  foreach term [$q_net getITerms] {
    set next [$term getInst]
    if {[[$term getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$next getMaster] getName]]} {
      dict set second_stage $inst $next
    }
  }
}
set followers [dict values $second_stage]

set chains_per_clock {clk 7 ring_clk 1}
set units [dict create]
set edges [dict create]
foreach inst $flops {
  if {[lsearch -exact $followers $inst] >= 0} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {$root eq {}} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  lassign $root clock inverted
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] has no place yet, so the chains can not be ordered"
  }
  if {![dict exists $chains_per_clock $clock]} {
    error "scan_stitch: [$inst getName] is clocked by $clock, which has no chains"
  }

  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  foreach member $members {
    dict set edges $member $inverted
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend units $clock [list $x $y $members]
}

# stripes of equal count, each walked as a U
set band [[[lindex [$block getRows] 0] getSite] getHeight]
set chains {}
set chain_clocks {}
foreach {clock count} $chains_per_clock {
  if {![dict exists $units $clock]} {
    error "scan_stitch: no flops in $clock"
  }
  set sorted [lsort -integer -index 0 [dict get $units $clock]]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 2]]
  }

  set stripes [dict create]
  set before 0
  foreach unit $sorted {
    set weight [llength [lindex $unit 2]]
    set stripe [expr {min($count - 1, int(($before + $weight / 2.0) * $count / $total))}]
    dict lappend stripes $stripe $unit
    incr before $weight
  }

  for {set stripe_index 0} {$stripe_index < $count} {incr stripe_index} {
    if {![dict exists $stripes $stripe_index]} {
      error "scan_stitch: too few flops in $clock for $count chains"
    }
    set stripe [dict get $stripes $stripe_index]
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set order [concat [scan_serpentine $west $band 1] [scan_serpentine $east $band -1]]

    # falling-edge flops shift first, so a mixed chain needs no latch
    set falling {}
    set rising {}
    foreach unit $order {
      foreach member [lindex $unit 2] {
        if {[dict get $edges $member]} {
          lappend falling $member
        } else {
          lappend rising $member
        }
      }
    }
    lappend chains [concat $falling $rising]
    lappend chain_clocks $clock
  }
}

# a chain must not end on a first synchronizer stage
foreach chain $chains {
  set last [lindex $chain end]
  if {[regexp $first_stage [$last getName]]} {
    error "scan_stitch: a chain ends on the first stage [$last getName]"
  }
}

# scan enable
set enable_net [[$block findBTerm scan_en] getNet]
while {[llength [set buffer [scan_port_buffer $enable_net]]] > 0} {
  set enable_net [[$buffer findITerm X] getNet]
}
set old_nets [dict create]
foreach inst $flops {
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne "NULL"} {
    dict set old_nets [[$enable getNet] getName] 1
    $enable disconnect
  }
  $enable connect $enable_net
}

# chains from scan_in to scan_out
set report {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  while {[llength [set buffer [scan_port_buffer $previous]]] > 0} {
    set previous [[$buffer findITerm X] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
      [$buffer findITerm X] connect $previous
    }
  }

  foreach inst $chain {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      dict set old_nets [[$data getNet] getName] 1
      $data disconnect
    }
    $data connect $previous

    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }

  # the tie behind scan_out and any port buffer
  set sink [$block findBTerm "scan_out\[$index\]"]
  set tied [$sink getNet]
  while {$tied ne "NULL" && [set driver [scan_buffer_driver $tied]] ne "NULL"} {
    set sink [$driver findITerm A]
    set tied [$sink getNet]
  }
  if {$tied ne "NULL"} {
    $sink disconnect
    scan_prune $tied
  }
  $sink connect $previous

  set wire 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set clock [lindex $chain_clocks $index]
  set length [llength $chain]
  puts [format "scan chain %d (%s): %d flops, %.0f um between flops" $index $clock $length \
    [expr {$wire / double([$block getDbUnitsPerMicron])}]]
  lappend report [list $index $clock $length [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    scan_prune $net
  }
}

# scan_en tree
# repair_design leaves scan_en, which the flow holds at 0, unbuffered, so
# it gets its own tree here, within the kit's fanout limit of 8, and
# dont_touch because repair_timing otherwise removes the buffers.
set enable_fanout 8
set notch_keepout [outline_notch_keepout]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set items {}
foreach term [$enable_net getITerms] {
  set box [[$term getInst] getBBox]
  lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
}
set level 0
set buffers {}
while {[llength $items] > $enable_fanout} {
  set next {}
  set group_index 0
  foreach group [scan_groups $items $enable_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    # A group across the inner corner of the L has its mean in the notch,
    # which only the placers keep clear of, so the buffer steps out of the
    # notch keep-out by the shorter way.
    set keepout_x [outline_to_dbu [lindex $notch_keepout 0]]
    set keepout_y [outline_to_dbu [lindex $notch_keepout 1]]
    set over_x [expr {$x + [$buffer_master getWidth] - $keepout_x}]
    set over_y [expr {$y + [$buffer_master getHeight] - $keepout_y}]
    if {$over_x > 0 && $over_y > 0} {
      if {$over_x < $over_y} { set x [expr {$x - $over_x}] } else { set y [expr {$y - $over_y}] }
    }
    set name "scan_en_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable_net
    foreach item $group {
      set term [lindex $item 2]
      $term disconnect
      $term connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
    lappend buffers $buffer
  }
  set items $next
  incr level
}
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
global_connect
puts "scan_en tree: [llength $buffers] buffers in $level levels"

if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
  foreach line $report {
    puts $file [join $line "\t"]
  }
  close $file
}
