# ECO on the routed database: electrical and timing repair on extracted parasitics, then an incremental route
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# One mode a round: the reset's bound and the shift paths are timed only in shift.sdc, so the shift
# round follows the functional one and sees what it added.
set mode $::env(ECO_STEP)
set input [dict get {func 5_2_route shift 6_1_eco} $mode]
set output [dict get {func 6_1_eco shift 6_2_eco} $mode]
read_stage_corners $input
read_sdc flow/constraints/$mode.sdc

# parasitics
# The routed wires are extracted with the kit's rules in a session of their own, so that repair
# sees the slews and slacks that sign-off reports.
set spef $build/reports/$input.extracted
if {[info exists ::env(ECO_EXTRACT)]} {
  write_routed_spef $spef {slow fast}
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef.$corner.spef
}
set_wire_estimates
set_routing_resources

set_repair_dont_use

corner_figures routed
proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks [sta::worst_slack_scene $corner max] [sta::worst_slack_scene $corner min]
  }
  return $slacks
}
set input_slacks [worst_slacks]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$output.$mode.electrical.txt

set block [ord::get_db_block]
remove_fillers

# Pins and places of each net before repair, so that the nets which repair touches lose their wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc destroy_changed_wires {before} {
  set changed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco: $changed nets changed"
}

# Cells that existed before repair with the same master are locked while the legalizer runs,
# so that the routed neighbourhood stays in place and only new and resized cells move.
proc legalize_new_cells {masters} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set before [net_snapshot]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_buffer_percent 5 -verbose
# The nets that repair split keep the parasitics of the whole net from the SPEF, which hid a hold miss
# of -0.29 ns behind a flop whose long net had just been buffered. Hold is repaired on estimates.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -verbose

legalize_new_cells $masters
destroy_changed_wires $before
global_route -end_incremental -congestion_report_file $build/reports/$output.congestion.rpt

detailed_route -output_drc $build/reports/$output.drc.rpt -droute_end_iter 64 -verbose 1

# antennas
# At most one round: each costs another pass of the detailed router.
if {[check_antennas] > 0} {
  set before [net_snapshot]
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  legalize_new_cells $masters
  destroy_changed_wires $before
  detailed_route -output_drc $build/reports/$output.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/$output.antenna.txt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage $output

# figures of the result, extracted after the database is written
# A round that leaves a met slack missed, or a missed one worse, is dropped, and its input goes on.
extract_routed {slow fast}
corner_figures eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$output.$mode.electrical_after.txt
foreach before $input_slacks after [worst_slacks] {
  if {$after < min($before, 0.0) - 1e-12} {
    puts "eco: $mode round dropped"
    file copy -force $build/$input.odb $build/$output.odb
    break
  }
}
