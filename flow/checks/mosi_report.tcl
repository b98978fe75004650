# MOSI setup at the slow corner on the final layout, from the falling spi_sck edge that launches it
source [file dirname [info script]]/final_timing.tcl

load_final $::env(CHECK_ODB) slow $::env(CHECK_SPEF)
report_checks -from [get_ports spi_mosi] -path_delay max -format full_clock_expanded -digits 3
set path [find_timing_paths -from [get_ports spi_mosi] -path_delay max]
if {[llength $path] != 1} {
  error "no timed path from spi_mosi"
}
puts [format "spi_mosi setup slack %.3f ns at the slow corner, to %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
