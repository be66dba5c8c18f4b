set corner $::env(CORNER)
set library_corners $corner
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The figures leave the clock uncertainty to the chip, as the hand-off
# check does, so it is taken out of every slack here.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# table axes: clock slew (ns), output load (pF) and the cells that drive
# the data inputs
set clock_slews {0.01 0.03 0.06 0.1 0.15 0.2 0.3 0.45 0.7}
set loads {0.001 0.003 0.006 0.01 0.02 0.05 0.1 0.2 0.3}
set drivers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

# ports by role
set clock_ports {clk ring_clk}
set inputs {}
set outputs {}
set unbudgeted {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {VDD VSS} || $name in $clock_ports} continue
  if {[string match scan_* $name] || $name in {mains_zc rst_n ring_rst_n}} {
    lappend unbudgeted $name $direction
  } elseif {$direction eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}

set table [open $::env(TABLES) w]
puts $table "corner $corner"
foreach {name direction} $unbudgeted {
  puts $table "port $name $direction"
}

# capacitance of each input's whole net, wires included
foreach name [concat $clock_ports $inputs [dict keys $unbudgeted]] {
  if {[get_property [get_ports $name] direction] ne "input"} continue
  set net [get_nets -of_objects [get_ports $name]]
  set farads [$net capacitance [sta::cmd_scene] max]
  puts $table [format "capacitance %s %.5f" $name [expr {$farads * 1e12}]]
}

# worst path of one edge at the port
proc worst_path {direction port edge side} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -${edge}_from $port -path_delay $side]
  } else {
    set paths [find_timing_paths -${edge}_to $port -path_delay $side]
  }
  if {$paths eq ""} {
    error "$direction [get_full_name $port] has no timed $side path for a $edge edge"
  }
  return [lindex $paths 0]
}

foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]

  # Every figure counts from the clock at the first load of the clock
  # port, and the latency of a sink is taken midway between its early and
  # late arrival, so that the equal OCV derates cancel.
  foreach clock $clock_ports {
    set load [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] 0]
    set pin_early($clock) [get_property $load arrival_min_rise]
    set pin_late($clock) [get_property $load arrival_max_rise]
    set pin_middle [expr {($pin_early($clock) + $pin_late($clock)) / 2.0}]
    set latencies {}
    foreach sink [all_registers -rise_clock $clock -clock_pins] {
      set middle [expr {([get_property $sink arrival_min_rise] + [get_property $sink arrival_max_rise]) / 2.0}]
      lappend latencies [expr {$middle - $pin_middle}]
    }
    puts $table [format "clock %s clock_slew %g min %.5f max %.5f sinks %d" $clock $clock_slew \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
  }

  # The data inputs are driven by cells rather than by ramps. With a ramp
  # of the same slew, the setup of ring_in, which has a long wire, came out
  # 27 ps over the block's own figure at the slow corner. Each input's
  # tables run over the slews that these cells give at that port.
  foreach driver $drivers {
    set_driving_cell -lib_cell $driver -pin X [get_ports $inputs]

    foreach name $inputs {
      set port [get_ports $name]
      foreach edge {rise fall} {
        set late_path [worst_path input $port $edge max]
        set early_path [worst_path input $port $edge min]
        set clock [get_name [get_property $late_path endpoint_clock]]
        set period [get_property [get_clocks $clock] period]
        set arrival_late [get_property [lindex [get_property $late_path points] 0] arrival]
        set arrival_early [get_property [lindex [get_property $early_path points] 0] arrival]
        set setup($edge) [expr {$period + $pin_early($clock) - $arrival_late - [get_property $late_path slack]}]
        set hold($edge) [expr {$arrival_early - [get_property $early_path slack] - $pin_late($clock)}]
      }
      puts $table [format "input %s %s clock_slew %g driver %s slew %.5f %.5f setup %.5f %.5f hold %.5f %.5f" \
        $name $clock $clock_slew $driver [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
        $setup(rise) $setup(fall) $hold(rise) $hold(fall)]
    }
  }

  foreach load $loads {
    set_load $load [get_ports $outputs]

    foreach name $outputs {
      set port [get_ports $name]
      foreach edge {rise fall} {
        set late_path [worst_path output $port $edge max]
        set early_path [worst_path output $port $edge min]
        set clock [get_name [get_property $late_path endpoint_clock]]
        set delay_max($edge) [expr {[get_property $late_path arrival] - $pin_late($clock)}]
        set delay_min($edge) [expr {[get_property $early_path arrival] - $pin_early($clock)}]
        set slew_max($edge) [get_property $port slew_max_$edge]
        set slew_min($edge) [get_property $port slew_min_$edge]
      }
      puts $table [format "output %s %s clock_slew %g load %g max %.5f %.5f min %.5f %.5f slew_max %.5f %.5f slew_min %.5f %.5f" \
        $name $clock $clock_slew $load $delay_max(rise) $delay_max(fall) $delay_min(rise) $delay_min(fall) \
        $slew_max(rise) $slew_max(fall) $slew_min(rise) $slew_min(fall)]
    }
  }
}
close $table
