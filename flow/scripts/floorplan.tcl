# Die, core, rows, tracks and the pad ring
source [file dirname [info script]]/load.tcl

read_kit_lefs
read_kit_libs slow
read_verilog $build/synth.v
link_design otc_chip
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source [file dirname [info script]]/plan.tcl

# core size
# The core holds the macros and the cells that placement will have, the synthesized cells grown by
# scan, ties and repair, at the plan's utilization, and is square.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob [$master getType] {
    CORE* { set cell_area [expr {$cell_area + $area}] }
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
  }
}
set side [expr {sqrt(($cell_area * $plan_placement_growth + $macro_area) / $plan_utilization)}]

# The plan's east column stacks u_image, two sinogram banks and two path memories with a pin
# channel, the centre channel, the back gap and a pin channel between them: the core is at least
# that high.
proc macro_height {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
      return [expr {[[$inst getMaster] getHeight] / double([$block getDefUnits])}]
    }
  }
  error "no macro in $wrapper"
}
set stack [expr {[macro_height $block u_image] + 2 * [macro_height $block u_sino0] + 2 * [macro_height $block u_path0] \
  + 2 * $plan_pin_channel + $plan_centre_channel + $plan_back_gap + $plan_snap_allowance}]
set side [expr {max($side, $stack)}]

# Rows are 3.78 um high and sites 0.48 um wide, so the core snaps up to both.
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

# The pad ring takes 320 um from the die edge (70 um seal ring, 70 um bond pads, 180 um pads);
# 40 um more leave room for the core ring and its joins to the pads.
set margin 360.0
set die [expr {ceil(max($core_width, $core_height) + 2 * $margin)}]
set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks
# Metal1 to Metal5 follow the cells' grid of 0.48 um sites and 0.42 um rails rather than the
# platform's pitches, which the cell pins miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad order
# Each edge lists its pads from north (west and east) or from west (north and south).
# Signal pads are found through the port that they carry, supply pads by kind and edge.
set edges {
  west {IOVDD VDD afe_data[11:6] afe_clk afe_valid afe_first afe_data[5:0] VSS IOVSS}
  north {IOVDD afe_sync afe_conv emit_slot[2:0] emit_tone[7:0] VDD VSS IOVSS}
  east {IOVDD VDD VSS spi_sck spi_cs_n spi_mosi spi_miso irq clk rst_n vsync VDD VSS IOVSS}
  south {IOVDD test_mode scan_en scan_in[3:0] scan_out[3:0] VDD VSS IOVSS}
}
set supply_masters {IOVDD sg13g2_IOPadIOVdd VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVSS sg13g2_IOPadIOVss}

proc port_pad {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $port reaches no pad"
}

set placed {}
dict for {edge order} $edges {
  set pads {}
  foreach entry $order {
    if {[dict exists $supply_masters $entry]} {
      set master [dict get $supply_masters $entry]
      set found ""
      foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] eq $master && [string match "*_${edge}*" $name] && $name ni $placed} {
          set found $name
          break
        }
      }
      if {$found eq ""} {
        error "no free $master pad for the $edge edge"
      }
      lappend pads $found
      lappend placed $found
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend pads [port_pad $block "$bus\[$bit\]"]
        lappend placed [lindex $pads end]
      }
    } else {
      lappend pads [port_pad $block $entry]
      lappend placed [lindex $pads end]
    }
  }
  dict set pad_rows $edge $pads
}

# Every pad of the netlist has its place.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst getName] ni $placed} {
    error "pad [$inst getName] has no place in the ring"
  }
}

# pad ring
# IO sites start 140 um in from the die edge, behind the seal ring and the bond pads.
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# West and east rows run south to north, north and south rows west to east.
place_pads -row IO_WEST [lreverse [dict get $pad_rows west]]
place_pads -row IO_NORTH [dict get $pad_rows north]
place_pads -row IO_EAST [lreverse [dict get $pad_rows east]]
place_pads -row IO_SOUTH [dict get $pad_rows south]
place_corners sg13g2_Corner

# Fillers close the ring, so no supply pad abuts another pad.
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $placed
remove_io_rows
global_connect

# ties
# One tie cell a load, placed beside it later.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# floorplan report
file mkdir $build/reports
set report [open $build/reports/floorplan.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "target_utilization %.2f" $plan_utilization]
puts $report [format "macro_stack_um %.1f" $stack]
puts $report [format "core_um %.2f x %.2f at %.2f %.2f" $core_width $core_height $core_x $core_y]
puts $report [format "die_um %.0f x %.0f" $die $die]
puts $report [format "placement_growth %.3f" $plan_placement_growth]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "expected_placed_utilization_pct %.1f" \
  [expr {100 * ($cell_area * $plan_placement_growth + $macro_area) / ($core_width * $core_height)}]]
dict for {edge pads} $pad_rows {
  puts $report "pads_$edge [join $pads { }]"
}
close $report

write_stage 2_1_floorplan
