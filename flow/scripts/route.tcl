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

  # ungated clock tree on double spacing
  # The ungated tree toggles in every mode, idle too. On run release-1-1 its nets held 1.80 pF of
  # wire against 0.67 pF of pins at the typical corner (51 nets from the clk pad through buffers
  # to the flops and clock gates, 10.7 mm of Metal2 to Metal5 at about 0.17 fF/um), so most of its
  # switched charge is coupling to neighbours at the minimum spacing. Twice the spacing on those
  # nets alone leaves the gated trees and every signal net as they were.
  set tech [[ord::get_db] getTech]
  set spacing {}
  set width {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]
    set factor [expr {$name in {Metal1 TopMetal1 TopMetal2} ? 1.0 : 2.0}]
    lappend spacing $name [expr {$factor * [$layer getSpacing] / [$tech getDbUnitsPerMicron]}]
    lappend width $name [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  }
  create_ndr -name clk_ungated_2s -spacing $spacing -width $width
  set block [ord::get_db_block]
  set nets [list [[[$block findInst u_pad_clk] findITerm p2c] getNet]]
  set ungated_nets {}
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      lappend ungated_nets [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $ungated_nets] < 20} {
    error "the walk from u_pad_clk found only [llength $ungated_nets] ungated clock nets"
  }
  foreach name $ungated_nets {
    assign_ndr -ndr clk_ungated_2s -net $name
  }
  puts "ungated tree: [llength $ungated_nets] nets on clk_ungated_2s ($spacing)"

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
