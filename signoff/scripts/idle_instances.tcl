# Idle power of every standard cell, for the run records: one activity window, typical corner
source [file dirname [info script]]/../../flow/scripts/kit.tcl

set_thread_count [expr {[info exists ::env(POWER_THREADS)] ? $::env(POWER_THREADS) : 4}]
read_db $::env(POWER_ODB)
read_liberty [cell_lib typ]
read_liberty [pad_lib typ]
foreach lib [macro_libs typ] {
  read_liberty $lib
}
read_sdc flow/constraints/func.sdc

# parasitics: sign-off's extraction, else the database's global routes
source $kit_platform/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  estimate_parasitics -global_routing
  set parasitics "global routes of $::env(POWER_ODB)"
}

if {![file exists $::env(POWER_SAIF)]} {
  error "no activity file $::env(POWER_SAIF)"
}
read_saif -scope TOP/otc_power_top/bench/dut/u_netlist $::env(POWER_SAIF)

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(POWER_OUT) w]
puts $out "# parasitics: $parasitics; activity: $::env(POWER_SAIF)"
puts $out "instance\tcell\tx_um\ty_um\tidle_uw"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[get_lib_cells -quiet */$cell] eq ""} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  lassign [$db_inst getLocation] x y
  if {[[$db_inst getMaster] isBlock]} {
    set box [$db_inst getBBox]
    puts $out [format "%s\t%s\t%.1f\t%.1f\tmacro %.1f %.1f" [get_full_name $inst] $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    continue
  }
  if {[string match sg13g2_IOPad* $cell]} {
    continue
  }
  set total [lindex [sta::instance_power $inst $scene] 3]
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%.4f" [get_full_name $inst] $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$total * 1e6}]]
}
close $out
