# Hand-off constraints as a timer outside the flow reads them: the hand-off netlist, the slow
# corner's parasitics and one mode's SDC in a fresh OpenSTA session, with nothing set beforehand

source flow/scripts/kit.tcl

set handoff $::env(CHECK_HANDOFF)
set sdc $::env(CHECK_SDC)

if {[catch {
  foreach lib [list [cell_lib slow] [pad_lib slow] {*}[macro_libs slow]] {
    read_liberty $lib
  }
  read_verilog $handoff/otc_chip.v
  link_design otc_chip
  read_spef $handoff/otc_chip.slow.spef
  read_sdc $sdc

  set clocks [all_clocks]
  if {[llength $clocks] == 0} {
    error "no clock defined"
  }
  set ideal {}
  foreach clock $clocks {
    set name [get_name $clock]
    set propagated [get_property $clock is_propagated]
    puts "clock $name propagated $propagated"
    if {$propagated != 1} {
      lappend ideal $name
    }
  }

  # the timer's own unit is the second
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns (slow corner)" $setup $hold]
} message]} {
  puts "FAIL hand-off SDC check [file tail $sdc]: $message"
  exit 1
}

if {[llength $ideal] > 0} {
  puts "FAIL hand-off SDC check [file tail $sdc]: ideal clocks $ideal"
  exit 1
}
puts "PASS hand-off SDC check [file tail $sdc]: [llength $clocks] clocks propagated"
