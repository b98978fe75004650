# Worst setup path in func, and the worst one that scan does not start or end
# In func scan_en is held at 0, so a path from a scan_in port into a flop's SCD pin is timed but
# never selected. The margin of the logic is the worst path outside those.
source [file dirname [info script]]/final_timing.tcl

set corner $::env(CHECK_CORNER)

proc path_line {path} {
  format "slack %.3f ns from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

if {[catch {
  load_final $::env(CHECK_ODB) $corner $::env(CHECK_SPEF)

  set scan_inputs [lmap port [get_ports scan_in*] {get_full_name $port}]
  if {[llength $scan_inputs] != 4} {
    error "found [llength $scan_inputs] scan_in ports, not 4"
  }
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed setup path"
  }
  set worst [lindex $paths 0]
  set functional {}
  set skipped 0
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[lsearch -exact $scan_inputs $start] >= 0 || [string match */SCD $end]} {
      incr skipped
      continue
    }
    set functional $path
    break
  }
  if {$functional eq {}} {
    error "all [llength $paths] worst endpoints are scan paths"
  }
} message]} {
  puts "FAIL functional path $corner: $message"
  exit 1
}

puts "worst setup path in func at $corner: [path_line $worst]"
puts "worst functional path at $corner ($skipped scan paths ahead of it): [path_line $functional]"
puts "PASS functional path $corner: [path_line $functional]"
