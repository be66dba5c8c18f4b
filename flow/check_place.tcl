source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/outline.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_3_place_gp"}]
set mode $::env(MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

# constraints: a query that matches nothing stops the read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  fail "constraints/$mode.sdc: $message"
}

# every endpoint and port constrained
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
if {[regexp {Warning} $setup_report]} {
  fail "check_setup in $mode reports unconstrained or unclocked objects"
}

# macros: placed, fixed, R0 or MX, on the grid, inside the die, outside the
# notch, apart from each other
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [outline_die]
set notch [outline_notch]
set macros [outline_macros]
if {[llength $macros] == 0} { fail "no macros found" }
foreach inst $macros {
  set name [$inst getName]
  set box [outline_inst_box $inst]
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
  if {[$inst getOrient] ni {R0 MX}} { fail "$name has orientation [$inst getOrient]" }
  lassign [$inst getLocation] lx ly
  if {$lx % $grid || $ly % $grid} { fail "$name at $lx $ly is off the manufacturing grid" }
  if {$x0 < $dx0 || $y0 < $dy0 || $x1 > $dx1 || $y1 > $dy1} { fail "$name $box leaves the die" }
  if {[outline_overlap $box $notch]} { fail "$name $box enters the notch" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    if {[outline_overlap $box [outline_inst_box $other]]} { fail "$name overlaps [$other getName]" }
  }
}
puts "macros checked: [llength $macros]"

# supplies: every supply pin of every instance on a supply net, the grid in
# one piece, and every SRAM supply pin under a via from Metal5; the cells
# are not on their rails before detailed placement
set unconnected 0
foreach inst [[outline_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
      if {$unconnected <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
if {$unconnected} { fail "$unconnected supply pins are on no supply net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "the grid of $net is not in one piece: $message" }
}

proc rect_um {rect} {
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { outline_um $value }]
}

proc metal4_vias {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      lappend boxes [rect_um [$box getBox]]
    }
  }
  return $boxes
}

foreach net_name {VDD VSS} {
  set vias($net_name) [metal4_vias [[outline_block] findNet $net_name]]
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_shapes 0
    set joined 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal4"} continue
      incr pin_shapes
      set shape [rect_um $rect]
      foreach via $vias([$net getName]) {
        if {[outline_overlap $shape $via]} { incr joined; break }
      }
    }
    if {$joined == 0} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] reaches no Metal5 strap"
    } elseif {$joined < $pin_shapes} {
      puts "note: [$inst getName]/[[$iterm getMTerm] getName] joined on $joined of $pin_shapes shapes"
    }
  }
}

if {[llength $failures]} {
  puts "placement checks ($mode): [llength $failures] failed"
  exit 1
}
puts "placement checks ($mode): passed"
