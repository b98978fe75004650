# Placement: global placement before the scan chains are stitched, then repair and legalization
source [file dirname [info script]]/load.tcl

set step $::env(PLACE_STEP)

# ungated clock sinks in the east
# In idle only the sinks of the ungated root of clk see edges. On release 1.1's final layout (run
# release-1-1c) the placer drew 83 of them, the flops and register gates of u_seq and u_regs and two
# reset synchronizers, 0.9 to 1.3 mm west of the root, and the tree to them took 0.63 mW of the
# 1.35 mW idle power. They are held in a region beside the clock pad instead, and so are the FIFO's
# read side (the write pointer's synchronizers, u_fifo_rd_rst and the read pointer's register gate)
# and the clock muxes' test gates, so that no ungated wire leaves the region: in release 1.2's first
# attempt (run release-1-2) the chain that carried clk west to them took about 0.29 mW in idle. The
# FIFO's words and pointers and the muxes themselves stay in their domains. Only macros are left out.
# Neither placer keeps a cell in a region without a fence, so the sinks are moved in after global
# placement and legalized where they land. The region names them for the clock tree stage.
# The region follows the clock pad: 341 um wide against the core's east edge and 430 um high,
# centred on the pad and kept inside the centre channel's east end, 20 um clear of the banks (release
# 1.2 used a fixed box, (1900, 940) to (2241, 1370) um, with the pad's centre at 1096 um). Box in um.
proc ungated_region_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pad [$block findInst u_pad_clk]
  if {$pad eq "NULL"} {
    error "no clock pad u_pad_clk"
  }
  set pad_box [$pad getBBox]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $dbu}]
  set bank_top {}
  set bank_bottom {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match u_sino3.* [$inst getName]]} {
      set bank_top [expr {[[$inst getBBox] yMax] / double($dbu)}]
    } elseif {[string match u_sino1.* [$inst getName]]} {
      set bank_bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    }
  }
  if {$bank_top eq {} || $bank_bottom eq {}} {
    error "the banks u_sino3 and u_sino1 that bound the centre channel were not found"
  }
  set low [expr {$bank_top + 20.0}]
  set high [expr {$bank_bottom - 20.0}]
  set height [expr {min(430.0, $high - $low)}]
  set y1 [expr {min(max($pad_y - $height / 2, $low), $high - $height)}]
  set x2 [expr {[$core xMax] / double($dbu)}]
  return [list [expr {$x2 - 341.0}] $y1 $x2 [expr {$y1 + $height}]]
}
proc place_ungated_sinks_east {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pad [$block findInst u_pad_clk]
  set net [[$pad findITerm p2c] getNet]
  set region [odb::dbRegion_create $block ungated_east]
  set ::ungated_region [ungated_region_box]
  puts "ungated region: [join [lmap value $::ungated_region {format %.2f $value}] { }] um"
  lassign $::ungated_region x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  set held {}
  set left {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pad || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      lappend left $name
      continue
    }
    if {[string match u_*_mux.u_mux $name]} {
      error "$name takes clk_core straight: the clock muxes' test gates are missing"
    }
    $region addInst $inst
    lappend held $inst
  }
  puts "ungated sinks held in the east region: [llength $held]; macros left where they are: [llength $left]"
  if {[llength $held] < 100} {
    error "only [llength $held] sinks of clk_core found for the east region; the clock net was not read right"
  }
  return $held
}

# Maps the box of the sinks' places onto the region, 10 um inside its edges and each cell's width
# inside its east edge.
proc move_into_region {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $::ungated_region rx1 ry1 rx2 ry2
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
  set ax [expr {($rx2 - $rx1 - 20.0) * $dbu / max(1, $x1 - $x0)}]
  set ay [expr {($ry2 - $ry1 - 20.0) * $dbu / max(1, $y1 - $y0)}]
  foreach inst $insts x $xs y $ys {
    set width [[$inst getMaster] getWidth]
    set x [expr {min(round(($rx1 + 10.0) * $dbu + ($x - $x0) * $ax), round(($rx2 - 10.0) * $dbu) - $width)}]
    $inst setLocation $x [expr {round(($ry1 + 10.0) * $dbu + ($y - $y0) * $ay)}]
  }
}

# whole cell inside the region's box
proc outside_region {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $::ungated_region rx1 ry1 rx2 ry2
  set box [$inst getBBox]
  return [expr {[$box xMin] < $rx1 * $dbu || [$box xMax] > $rx2 * $dbu || [$box yMin] < $ry1 * $dbu
    || [$box yMax] > $ry2 * $dbu}]
}

# Moves the sinks that legalization left outside the region back in, and returns how many it moved.
# The rows along the region's edges are full, so each goes to the region's middle row at its own x.
proc return_to_region {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $::ungated_region rx1 ry1 rx2 ry2
  set middle [expr {round(($ry1 + $ry2) / 2.0 * $dbu)}]
  set moved 0
  foreach inst $insts {
    if {![outside_region $inst]} {
      continue
    }
    set x [lindex [$inst getLocation] 0]
    set left [expr {round(($rx1 + 5.0) * $dbu)}]
    set right [expr {round(($rx2 - 5.0) * $dbu) - [[$inst getMaster] getWidth]}]
    $inst setLocation [expr {min(max($x, $left), $right)}] $middle
    incr moved
  }
  return $moved
}

proc report_region {insts} {
  set outside 0
  foreach inst $insts {
    incr outside [outside_region $inst]
  }
  puts "ungated sinks outside the east region: $outside of [llength $insts]"
}

if {$step eq "global"} {
  read_stage 2_4_pdn
  read_sdc flow/constraints/func.sdc
  set_wire_estimates
  set_routing_resources

  # Timing-driven placement keeps the buffers of its repair, 3,295 on the last run, so the same cells
  # are barred as in the repair after it.
  set_repair_dont_use
  set held [place_ungated_sinks_east]
  global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

  move_into_region $held
  report_region $held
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
# The legalizer does not hold cells to a region, and on the first layout of release 2.1 it left two
# of the 115 sinks in the rows under the region's bottom edge. Such sinks are moved back in and the
# design is legalized again.
set region [[ord::get_db_block] findRegion ungated_east]
if {$region eq "NULL"} {
  error "the database has no region ungated_east"
}
set box [lindex [$region getBoundaries] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ungated_region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
set_placement_padding -global -left 1 -right 1
detailed_placement
for {set round 1} {$round <= 3} {incr round} {
  set moved [return_to_region [$region getRegionInsts]]
  if {$moved == 0} {
    break
  }
  puts "ungated sinks moved back into the east region after legalization: $moved"
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
report_region [$region getRegionInsts]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_stage 3_3_place
