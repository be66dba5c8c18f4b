set corner $::env(CORNER)
set library_corners $corner
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Figures are taken from the clock pin, after the port's own driver, and
# without the clock uncertainty, because the timing views leave both to
# the chip.
set uncertainty_setup 0.3
set uncertainty_hold 0.05
set period(clk) 10.0
set period(ring_clk) 40.0

# the clock at each clock pin, behind its driver
foreach clock {clk ring_clk} {
  set port [get_ports $clock]
  set load [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] 0]
  set pin_early($clock) [get_property $load arrival_min_rise]
  set pin_late($clock) [get_property $load arrival_max_rise]
  set pin_middle [expr {($pin_early($clock) + $pin_late($clock)) / 2.0}]
  set pin_slew($clock) [get_property $port slew_max_rise]

  # The latency of each sink is taken midway between its early and late
  # arrival, so that the equal OCV derates cancel, as in the timing views.
  set latencies {}
  foreach sink [all_registers -rise_clock $clock -clock_pins] {
    set middle [expr {([get_property $sink arrival_min_rise] + [get_property $sink arrival_max_rise]) / 2.0}]
    lappend latencies [expr {$middle - $pin_middle}]
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "clock %s %s slew %.4f latency_min %.4f latency_max %.4f mean %.4f sinks %d" $clock $corner \
    $pin_slew($clock) [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean [llength $latencies]]
}

# each data port against the clock of its worst path
proc worst_path {direction port side} {
  if {$direction eq "input"} {
    return [lindex [find_timing_paths -from $port -path_delay $side] 0]
  }
  return [lindex [find_timing_paths -to $port -path_delay $side] 0]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk}} continue
  set direction [get_property $port direction]
  set late_path [worst_path $direction $port max]
  set early_path [worst_path $direction $port min]
  if {$late_path eq "" || $early_path eq ""} {
    puts "untimed $name $corner"
    continue
  }
  # a path bound without a clock, as on the scan outputs, has no budget
  set clock [get_property $late_path endpoint_clock]
  if {$clock eq ""} {
    puts "unclocked $name $corner"
    continue
  }
  set clock [get_name $clock]
  set slack_late [get_property $late_path slack]
  set slack_early [get_property $early_path slack]

  if {$direction eq "input"} {
    set arrival_late [get_property [lindex [get_property $late_path points] 0] arrival]
    set arrival_early [get_property [lindex [get_property $early_path points] 0] arrival]
    set setup [expr {$period($clock) + $pin_early($clock) - $arrival_late - $slack_late - $uncertainty_setup}]
    set hold [expr {$arrival_early - $slack_early - $uncertainty_hold - $pin_late($clock)}]
    set slew_rise [get_property $port slew_max_rise]
    set slew_fall [get_property $port slew_max_fall]
    puts [format "input %s %s %s setup %.4f hold %.4f slew %.4f %.4f" $name $corner $clock $setup $hold \
      $slew_rise $slew_fall]
  } else {
    set delay_max [expr {[get_property $late_path arrival] - $pin_late($clock)}]
    set delay_min [expr {[get_property $early_path arrival] - $pin_early($clock)}]
    puts [format "output %s %s %s max %.4f min %.4f" $name $corner $clock $delay_max $delay_min]
  }
}
