# Every flip-flop is swapped for the kit's scan flip-flop of the same drive.
# swapMaster refuses masters with different pins, so each flop is rebuilt
# under its own name with its connections carried over pin by pin.
# The layout tool has no scan_replace, and OpenROAD's crashes on IHP once
# the power grid is built.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan inputs held low until the chains are stitched
set tie_master [$db findMaster sg13g2_tielo]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm L_LO] connect $tie_net

set swapped 0
foreach {plain scan} $scan_twins {
  set scan_master [$db findMaster $scan]
  if {$scan_master eq "NULL"} {
    error "scan flop $scan is missing from the library"
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} {
      continue
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCD] connect $tie_net
    [$twin findITerm SCE] connect $tie_net
    incr swapped
  }
}

# any flop left over has no scan twin in the table
set leftover {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* $master_name]
      && ![string match *lgcp* $master_name] && ![string match sg13g2_dl* $master_name]} {
    lappend leftover "[$inst getName] ([$master getName])"
  }
}
if {[llength $leftover] > 0} {
  error "no scan twin for [llength $leftover] registers: [lrange $leftover 0 9]"
}

puts "scan_swap: $swapped flip-flops swapped for scan flip-flops"
