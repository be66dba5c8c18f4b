proc worst_endpoint_slack {from_pins} {
  set worst ""
  foreach pin [get_fanout -from $from_pins -endpoints_only] {
    set slack [get_property $pin slack_max]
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

# drivers of the nets whose own name starts with the prefix
proc net_drivers {prefix} {
  set pins {}
  foreach net [get_nets -quiet *] {
    if {![regexp "(^|\[./\])${prefix}\[^./\]*\$" [get_full_name $net]]} continue
    lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  return $pins
}

# stall enable copies are registers named stall_en*; the broadcast nets are
# named bcast_*, and synthesis names a register's net after the register
set stall_pins [register_outputs stall_en]
set bcast_pins [lsort -unique [concat [register_outputs bcast_] [net_drivers bcast_]]]

set stall_slack [expr {[llength $stall_pins] ? [worst_endpoint_slack $stall_pins] : ""}]
set bcast_slack [expr {[llength $bcast_pins] ? [worst_endpoint_slack $bcast_pins] : ""}]
puts "stall_en worst setup slack [slack_text $stall_slack] ns"
puts "bcast worst setup slack [slack_text $bcast_slack] ns"
if {$stall_slack eq "" || $bcast_slack eq ""} {
  puts "no stall_en registers or no bcast_ nets found"
  exit 1
}
