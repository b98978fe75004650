# AFE port timing on the final layout: output time from the afe_clk pad edge and input hold
source [file dirname [info script]]/final_timing.tcl

set corner $::env(CHECK_CORNER)
set output_limit 12.0
set hold_margin [expr {[info exists ::env(AFE_HOLD_MARGIN)] ? $::env(AFE_HOLD_MARGIN) : 0.0}]

if {[catch {
  load_final $::env(CHECK_ODB) $corner $::env(CHECK_SPEF)

  # output time: arrival at the pin into 10 pF, from the clock's port
  set outputs [get_ports {afe_conv afe_sync emit_*}]
  set ends [find_timing_paths -to $outputs -path_delay max -group_path_count 100 -endpoint_path_count 1]
  if {[llength $outputs] != 13 || [llength $ends] != 13} {
    error "[llength $ends] timed paths to [llength $outputs] AFE outputs, not 13"
  }
  set output_time 0.0
  foreach end $ends {
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    if {$arrival > $output_time} {
      set output_time $arrival
      set output_port [get_full_name [get_property $end endpoint]]
    }
  }

  # input hold with the minimum input delay of 2 ns
  set inputs [get_ports {afe_data[*] afe_valid afe_first}]
  set ends [find_timing_paths -from $inputs -path_delay min -group_path_count 100 -endpoint_path_count 1]
  if {[llength $inputs] != 14 || [llength $ends] < 14} {
    error "[llength $ends] hold paths from [llength $inputs] AFE inputs, not 14"
  }
  set hold_slack Inf
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < $hold_slack} {
      set hold_slack $slack
      set hold_pin [get_property $end endpoint]
      set hold_input [get_full_name [get_property $end startpoint]]
    }
  }
  set register [get_full_name [get_cells -of_objects $hold_pin]]
  set insertion [get_property [get_pins $register/CLK] arrival_max_rise]
} message]} {
  puts "FAIL AFE timing $corner: $message"
  exit 1
}

set figures [format "output time %.3f ns at %s (limit %g); input hold slack %.3f ns from %s at %s, its afe_clk insertion %.3f ns (margin %g)" \
  $output_time $output_port $output_limit $hold_slack $hold_input $register $insertion $hold_margin]
set passed [expr {$output_time <= $output_limit && $hold_slack >= $hold_margin}]
puts "[expr {$passed ? "PASS" : "FAIL"}] AFE timing $corner: $figures"
exit [expr {!$passed}]
