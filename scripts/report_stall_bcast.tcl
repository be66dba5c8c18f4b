# The slack is that of the paths that pass through the group's own pins.
# The slack at the endpoints that the group reaches would also count every
# other path into those registers and SRAM pins, so it would show the
# design's worst path rather than the stall enable's or the broadcast's.
proc worst_path_slack {pins} {
  set worst ""
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq ""} { return "none" }
  return [format %.3f $slack]
}

# outputs of the registers whose own name starts with the prefix
proc register_outputs {prefix} {
  set pins {}
  foreach cell [get_cells -quiet *] {
    if {![regexp "(^|\[./\])${prefix}\[^./\]*\$" [get_full_name $cell]]} continue
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
  }
  return $pins
}

# drivers of the nets whose own name starts with the prefix; a net that
# reaches a port is left out, because the netlist writer can give a scan
# port's net the name of the register behind it
proc net_drivers {prefix} {
  set pins {}
  foreach net [get_nets -quiet *] {
    if {![regexp "(^|\[./\])${prefix}\[^./\]*\$" [get_full_name $net]]} continue
    if {[llength [get_ports -quiet -of_objects $net]]} continue
    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  return $pins
}

# stall enable copies are registers named stall_en*; the broadcast nets are
# named bcast_*, and synthesis names a register's net after the register
set stall_pins [register_outputs stall_en]
set bcast_pins [lsort -unique [concat [register_outputs bcast_] [net_drivers bcast_]]]

set stall_slack [expr {[llength $stall_pins] ? [worst_path_slack $stall_pins] : ""}]

# clock gates whose enable includes a stall enable copy
# A gate's enable is timed at its clock pin, which sits upstream of the
# registers behind it, so it is reported on its own.
set gate_slack ""
set stall_gates 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == GATE"] {
  set paths [find_timing_paths -through $stall_pins -to $pin -path_delay max]
  if {![llength $paths]} continue
  incr stall_gates
  set slack [get_property [lindex $paths 0] slack]
  if {$gate_slack eq "" || $slack < $gate_slack} { set gate_slack $slack }
}
set bcast_slack [expr {[llength $bcast_pins] ? [worst_path_slack $bcast_pins] : ""}]
puts "stall_en worst setup slack [slack_text $stall_slack] ns"
puts "bcast worst setup slack [slack_text $bcast_slack] ns"
puts "stall_en gate enable worst setup slack [slack_text $gate_slack] ns ($stall_gates gates)"
set missing {}
if {$stall_slack eq ""} { lappend missing "stall_en registers" }
if {$bcast_slack eq ""} { lappend missing "bcast_ nets" }

# lane enables that carry the stall enable: the template macro's A_MEN, and
# the gain and trained registers, whose load enable reaches their D pins
set lanes {}
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_512x32*" *] {
  if {[regexp {^(.*u_lane_([0-9]+)[.])u_sram[.]u_macro$} [get_full_name $macro] -> prefix lane]} {
    lappend lanes [list $lane $prefix $macro]
  }
}
set lane_slack ""
set lane_macros 0
set lane_loads 0
foreach entry [lsort -integer -index 0 $lanes] {
  lassign $entry lane prefix macro
  incr lane_macros
  set loads {}
  foreach cell [get_cells -quiet [list ${prefix}gain* ${prefix}trained*]] {
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
    lappend loads {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
  }
  incr lane_loads [llength $loads]
  set enable [get_pins -quiet -of_objects $macro -filter "name == A_MEN"]
  foreach {kind pins count} [list "macro enable" $enable "" "gain and trained load" $loads " ([llength $loads] registers)"] {
    set slack ""
    set endpoint ""
    if {[llength $stall_pins] && [llength $pins]} {
      foreach path [find_timing_paths -through $stall_pins -to $pins -path_delay max -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$path_slack eq "" || abs($path_slack) > 1e20} continue
        if {$slack eq "" || $path_slack < $slack} {
          set slack $path_slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
    }
    if {$slack eq ""} {
      lappend missing "stall_en registers to the $kind of lane $lane"
      continue
    }
    puts "stall_en lane $lane $kind setup slack [slack_text $slack] ns at $endpoint$count"
    if {$lane_slack eq "" || $slack < $lane_slack} { set lane_slack $slack }
  }
}
puts "stall_en lane enable worst setup slack [slack_text $lane_slack] ns ($lane_macros macro enables, $lane_loads load registers)"
if {$lane_macros == 0} { lappend missing "stall_en registers to the lane macro enables" }

# worst path through the stall enable copies to the pins, and its endpoint
proc stall_slack_to {pins {through {}}} {
  global stall_pins
  set worst ""
  set endpoint ""
  if {![llength $stall_pins] || ![llength $pins]} { return [list "" ""] }
  set options [list -through $stall_pins]
  if {[llength $through]} { lappend options -through $through }
  foreach path [find_timing_paths {*}$options -to $pins -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}

# capture buffer step tags: the registers' data pins, and their load
# enable, the input of the gate in front of each data pin that the three
# tags of a buffer share (the tags' own outputs aside)
set tag_data {}
set tag_outputs {}
set tag_drivers {}
foreach cell [get_cells -quiet *] {
  if {![regexp {(^|[./])step_tag[^./]*$} [get_full_name $cell]]} continue
  if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
  set data [get_pins -quiet -of_objects $cell -filter "name == D"]
  lappend tag_data {*}$data
  lappend tag_outputs {*}[lmap pin [get_pins -quiet -of_objects $cell -filter "direction == output"] { get_full_name [get_nets -of_objects $pin] }]
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $data] -filter "direction == output"] {
    lappend tag_drivers [get_cells -of_objects $driver]
  }
}
set inputs_on {}
foreach driver [lsort -unique $tag_drivers] {
  foreach pin [get_pins -quiet -of_objects $driver -filter "direction == input"] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$net ni $tag_outputs} { dict lappend inputs_on $net $pin }
  }
}
set tag_selects {}
dict for {net pins} $inputs_on {
  if {[llength $pins] >= 2} { lappend tag_selects {*}$pins }
}
lassign [stall_slack_to $tag_data] tag_slack tag_endpoint
lassign [stall_slack_to $tag_data $tag_selects] tag_enable_slack tag_enable_endpoint
puts "stall_en tag register worst setup slack [slack_text $tag_slack] ns at $tag_endpoint ([llength $tag_data] registers)"
puts "stall_en tag load enable worst setup slack [slack_text $tag_enable_slack] ns at $tag_enable_endpoint ([llength $tag_selects] enable pins)"
if {$tag_slack eq ""} { lappend missing "stall_en registers to the step tags" }
if {$tag_enable_slack eq ""} { lappend missing "stall_en registers to the step tags' load enable" }

# the capture buffers' window, data and read gates and the engine's stage gates
set stage_gate_slack ""
set stage_gates 0
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] {
  set name [get_full_name $cell]
  if {![regexp {^u_(capture|engine)[.].*u_(window|data|read|stage)_gate} $name]} continue
  incr stage_gates
  lassign [stall_slack_to [get_pins -of_objects $cell -filter "name == GATE"]] slack endpoint
  puts "stall_en gate $name enable setup slack [slack_text $slack] ns"
  if {$slack eq ""} {
    lappend missing "stall_en registers to the enable of $name"
  } elseif {$stage_gate_slack eq "" || $slack < $stage_gate_slack} {
    set stage_gate_slack $slack
  }
}
puts "stall_en capture and engine gate enable worst setup slack [slack_text $stage_gate_slack] ns ($stage_gates gates)"
if {$stage_gates == 0} { lappend missing "stall_en registers to the capture and engine gate enables" }
if {[llength $missing]} {
  puts "no timed path through the [join $missing { or the }]"
  exit 1
}
