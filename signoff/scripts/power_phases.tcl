# Power of each activity window at the typical corner, standard cells, SRAMs and pads apart
source [file dirname [info script]]/power_setup.tcl

# We drop the spi_sck clock so that its pad and repeaters up to the clock mux take the simulation's
# toggles. The timer gives a clock's full rate to every pin of its network that activity propagation
# does not reach, and it starts none at a clock's port, so SPI would run at 20 MHz in idle.
delete_clock [get_clocks spi_sck]

set result [open $::env(POWER_RESULT) w]
puts $result "run\twindow\tphase\tcycles\tannotated_pct\tstd_internal_mw\tstd_switching_mw\tstd_leakage_mw\tstd_mw\tsram_mw\tpad_mw"

set table [open $::env(POWER_WINDOWS)]
set rows [split [string trim [read $table]] "\n"]
close $table
foreach row $rows {
  if {[string match "#*" $row] || [string match "run\t*" $row]} {
    continue
  }
  lassign [split $row "\t"] run window phase start end cycles saif
  read_window_activity $saif
  set groups [group_power]
  puts $result [join [list $run $window $phase $cycles [dict get $groups annotated_pct] \
    {*}[lmap key {std_internal std_switching std_leakage std sram pad} {format %.5f [dict get $groups $key]}]] "\t"]
  flush $result

  set file [open [file dirname $::env(POWER_RESULT)]/units_${run}_$window.tsv w]
  puts $file "unit\tstd_mw"
  dict for {unit value} [dict get $groups units] {
    puts $file [format "%s\t%.5f" $unit $value]
  }
  close $file
}
close $result
