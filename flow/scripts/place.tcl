# Placement: global placement before the scan chains are stitched, then repair and legalization
source [file dirname [info script]]/load.tcl

set step $::env(PLACE_STEP)

if {$step eq "global"} {
  read_stage 2_4_pdn
  read_sdc flow/constraints/func.sdc
  set_wire_estimates
  set_routing_resources

  # Timing-driven placement keeps the buffers of its repair, 3,295 on the last run, so the same cells
  # are barred as in the repair after it.
  set_repair_dont_use
  global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
  global_connect
  write_stage 3_1_gplace
  exit
}

read_stage 3_2_stitch
read_sdc flow/constraints/func.sdc
set_wire_estimates
set_routing_resources
estimate_parasitics -placement

# electrical repair
# The test controls are constant in both modes, so the repair would pass over their nets. It
# buffers them freed. The slew margin of 20% brings the SRAM inputs' slow-corner limit of 0.595 ns
# down to their typical one of 0.476 ns.
set_repair_dont_use
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_stage 3_3_place
