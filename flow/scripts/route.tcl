# Routing: global routing with repair, antennas and fill, then detailed routing on Metal2 to Metal5
source [file dirname [info script]]/corners.tcl

set step $::env(ROUTE_STEP)
set ::clock_tree_built 1

if {$step eq "global"} {
  read_stage_corners 4_2_shift
  read_sdc flow/constraints/func.sdc
  set_wire_estimates
  set_routing_resources
  set_repair_dont_use

  global_route -congestion_iterations 50 -verbose -congestion_report_file $build/reports/5_1_grt.congestion.rpt
  estimate_parasitics -global_routing
  corner_figures global

  # repair on global-route parasitics
  # Nets that cross a path memory read 1.76 times their global-route slew once extracted (on
  # run clean-signoff, 1.94 ns here and 3.41 ns at sign-off, against 2.51), since the detailed
  # router takes them round the macro. The margins keep such nets under the limit.
  repair_design -slew_margin 45 -cap_margin 40
  repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.03 -repair_tns 100 -max_buffer_percent 10 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_1_grt.congestion_repaired.rpt
  estimate_parasitics -global_routing
  corner_figures repaired

  # antennas
  # The margin leaves room for the detailed router's detours.
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
  check_placement -verbose

  # fill
  # Plain fill only: the decap cells break Metal1 spacing to the rails.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose

  estimate_parasitics -global_routing
  corner_figures filled
  report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build/reports/5_1_grt.paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $build/reports/5_1_grt.paths.txt
  write_stage 5_1_grt
  exit
}

read_stage_corners 5_1_grt
read_sdc flow/constraints/func.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The guides are in the database: without them the router would start from nothing.
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}
detailed_route \
  -output_drc $build/reports/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1

write_stage 5_2_drt

# Antennas that the detailed wires made get diodes and another routing pass, at most twice. The
# fill leaves no room for a diode, so it comes out for the repair and goes back in after it.
set rounds 0
while {[check_antennas] > 0 && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route \
    -output_drc $build/reports/5_2_route.drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/5_2_route.antenna.txt
write_stage 5_2_route
