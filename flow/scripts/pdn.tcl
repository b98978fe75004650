# Power grid: Metal1 rails, Metal5 over the SRAMs, TopMetal1 and TopMetal2 meshes, core ring to the pads
source [file dirname [info script]]/load.tcl

read_stage 2_3_scan
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring sits just outside the core; the supply pads join it further down. Its two lines are
# 10 um wide and run the core's length side by side, so they keep the 5 um that the kit recommends
# beside a TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR); TopMetal1 takes the
# same spacing, so the lines of both layers meet at the corners.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} -core_offsets {5.0 5.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 100.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 100.0 -offset 25.0 -extend_to_core_ring

# centre
# The lanes between the sinogram banks draw the most current, so the mesh there gets a second
# set of straps halfway between the first: pdngen puts VSS at 25 um and VDD at 75 um of each
# 100 um, and the second set at 50 and 100.
set core [$block getCoreArea]
set left Inf
set bottom Inf
set right -Inf
set top -Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_sino* [$inst getName]]} {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
}
if {$left == Inf} {
  error "no sinogram banks to mark the centre"
}
set first_x [expr {ceil(($left - [$core xMin]) / double($dbu) / 100.0) * 100.0 + 50.0}]
set first_y [expr {ceil(($bottom - [$core yMin]) / double($dbu) / 100.0) * 100.0 + 50.0}]
set columns [expr {int(($right - $left) / double($dbu) / 100.0)}]
set rows [expr {int(($top - $bottom) / double($dbu) / 100.0)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 100.0 -offset $first_x -number_of_straps $columns
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 100.0 -offset $first_y -number_of_straps $rows

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# Their VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them and
# reach the TopMetal1 mesh.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 4.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# pad joins
# The kit's pads carry the core supply as a TopMetal1 bus (vdd 140 to 158 um from the pad's outer
# edge, vss 160 to 178 um) under a TopMetal2 blockage that ends at 156.5 um, and only the VDD pad
# brings vdd up to TopMetal2. pdngen finds no legal join there, so we draw one per supply pad: a
# TopMetal2 strap from the pad's own vdd pin, or from over its vss bus, straight to its ring line.
# Where the ring side is TopMetal2 and the other net's line lies between, the strap drops to a
# TopMetal1 jumper under that line.
set tech [ord::get_db_tech]
set via [$tech findVia TopVia2EWNS]
set metal1 [$tech findLayer TopMetal1]
set metal2 [$tech findLayer TopMetal2]
set um $dbu
set via_pitch [expr {2 * $um}]
set cut_half [expr {round(0.45 * $um)}]
set cut_spacing [[$tech findLayer TopVia2] getSpacing]

# Each join is a row of fingers, since a plate wider than 30 um needs slits. Lines of TopMetal2
# wider than 5 um that run side by side for more than 50 um want 5 um between them, so the gap
# between fingers and their clearance from the grid's straps grow to that where the run is long.
set finger_width [expr {25 * $um}]
set finger_least [expr {4 * $um}]
set long_run [expr {50 * $um}]
set wide_spacing [expr {5 * $um}]

# The plain spacing is rounded up to half a micron, so fingers and their gaps stay on a coarse grid.
proc spacing {layer run} {
  if {$layer eq "TopMetal2" && $run > $::long_run} {
    return $::wide_spacing
  }
  set spacing [[$::tech findLayer $layer] getSpacing]
  return [expr {($spacing + $::um / 2 - 1) / ($::um / 2) * ($::um / 2)}]
}

# grid shapes on the two top metals as {net layer box}, and the TopVia2 vias
set shapes {}
set cuts {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set owner [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$owner getTopLayer] getName] eq "TopMetal2"} {
          lappend cuts $rect
        }
      } elseif {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend shapes [list $name [[$box getTechLayer] getName] $rect]
      }
    }
  }
}

proc apart {a b distance} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx2 + $distance || $bx1 >= $ax2 + $distance || $ay1 >= $by2 + $distance || $by1 >= $ay2 + $distance}]
}

# A cut goes in only where no TopVia2 via lies within the cut spacing, so ours never land on
# pdngen's own ring and strap vias.
proc via_array {swire box} {
  lassign $box x1 y1 x2 y2
  set near {}
  foreach cut $::cuts {
    if {![apart $cut $box $::cut_spacing]} {
      lappend near $cut
    }
  }
  set margin [expr {$::um}]
  for {set x [expr {$x1 + $margin}]} {$x <= $x2 - $margin} {incr x $::via_pitch} {
    for {set y [expr {$y1 + $margin}]} {$y <= $y2 - $margin} {incr y $::via_pitch} {
      set cut [list [expr {$x - $::cut_half}] [expr {$y - $::cut_half}] [expr {$x + $::cut_half}] [expr {$y + $::cut_half}]]
      set free 1
      foreach other $near {
        if {![apart $cut $other $::cut_spacing]} {
          set free 0
          break
        }
      }
      if {$free} {
        set box [odb::dbSBox_create $swire $::via $x $y STRIPE]
        lappend ::cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# A rectangle from depth d1 to d2 inward of the pad's outer edge, over the along-edge span.
proc strip {edge outer span d1 d2} {
  lassign $span a1 a2
  set d1 [expr {round($d1)}]
  set d2 [expr {round($d2)}]
  switch $edge {
    south { return [list $a1 [expr {$outer + $d1}] $a2 [expr {$outer + $d2}]] }
    north { return [list $a1 [expr {$outer - $d2}] $a2 [expr {$outer - $d1}]] }
    west { return [list [expr {$outer + $d1}] $a1 [expr {$outer + $d2}] $a2] }
    east { return [list [expr {$outer - $d2}] $a1 [expr {$outer - $d1}] $a2] }
  }
}

# ring lines of a side as {net layer near far}, depths from the pad's outer edge
proc ring_lines {edge outer span} {
  set lines {}
  lassign $span a1 a2
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
          continue
        }
        set horizontal [expr {[$box getDX] > [$box getDY]}]
        if {$edge in {south north}} {
          if {!$horizontal || [$box xMin] > $a1 || [$box xMax] < $a2} continue
          set near [expr {$edge eq "south" ? [$box yMin] - $outer : $outer - [$box yMax]}]
          set far [expr {$edge eq "south" ? [$box yMax] - $outer : $outer - [$box yMin]}]
        } else {
          if {$horizontal || [$box yMin] > $a1 || [$box yMax] < $a2} continue
          set near [expr {$edge eq "west" ? [$box xMin] - $outer : $outer - [$box xMax]}]
          set far [expr {$edge eq "west" ? [$box xMax] - $outer : $outer - [$box xMin]}]
        }
        if {$near > 180 * $::um && $near < 300 * $::um} {
          lappend lines [list $name [[$box getTechLayer] getName] $near $far]
        }
      }
    }
  }
  return [lsort -integer -index 2 $lines]
}

# Stretches of the span that the grid's shapes on the join's layers leave free, as along-edge
# intervals. regions holds {layer box} for each piece of the join. A line of the other net across
# the whole span would be a short.
proc free_span {inst net edge span regions} {
  set free [list $span]
  foreach region $regions {
    lassign $region layer box
    lassign $box r1 s1 r2 s2
    foreach shape $::shapes {
      lassign $shape owner shape_layer rect
      if {$shape_layer ne $layer || [apart $rect $box $::wide_spacing]} {
        continue
      }
      lassign $rect x1 y1 x2 y2
      if {$edge in {south north}} {
        lassign [list $x1 $x2 [expr {min($y2, $s2) - max($y1, $s1)}]] b1 b2 run
      } else {
        lassign [list $y1 $y2 [expr {min($x2, $r2) - max($x1, $r1)}]] b1 b2 run
      }
      set distance [spacing $layer $run]
      if {[apart $rect $box $distance]} {
        continue
      }
      if {$b1 <= [lindex $span 0] && $b2 >= [lindex $span 1]} {
        if {$owner ne $net && ![apart $rect $box [[$::tech findLayer $layer] getSpacing]]} {
          error "the join of [$inst getName] meets a $owner line on $layer"
        }
        continue
      }
      set b1 [expr {$b1 - $distance}]
      set b2 [expr {$b2 + $distance}]
      set next {}
      foreach piece $free {
        lassign $piece a1 a2
        if {$b2 <= $a1 || $b1 >= $a2} {
          lappend next $piece
          continue
        }
        if {$b1 > $a1} {
          lappend next [list $a1 $b1]
        }
        if {$b2 < $a2} {
          lappend next [list $b2 $a2]
        }
      }
      set free $next
    }
  }
  return $free
}

# equal fingers across each free stretch, none wider than the finger width
proc fingers {free gap} {
  set grid [expr {$::um / 100}]
  set result {}
  foreach piece $free {
    lassign $piece a1 a2
    set length [expr {$a2 - $a1}]
    if {$length < $::finger_least} {
      continue
    }
    set count [expr {($length + $gap + $::finger_width + $gap - 1) / ($::finger_width + $gap)}]
    set width [expr {($length - ($count - 1) * $gap) / $count / $grid * $grid}]
    for {set i 0} {$i < $count} {incr i} {
      set f1 [expr {$a1 + $i * ($width + $gap)}]
      lappend result [list $f1 [expr {$f1 + $width}]]
    }
  }
  return $result
}

set core [$block getCoreArea]
set report [open $build/reports/supply_pads.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set pad [$inst getBBox]
  if {[$pad yMax] <= [$core yMin]} {
    set edge south
    set outer [$pad yMin]
    set span [list [expr {[$pad xMin] + 8 * $um}] [expr {[$pad xMax] - 8 * $um}]]
  } elseif {[$pad yMin] >= [$core yMax]} {
    set edge north
    set outer [$pad yMax]
    set span [list [expr {[$pad xMin] + 8 * $um}] [expr {[$pad xMax] - 8 * $um}]]
  } elseif {[$pad xMax] <= [$core xMin]} {
    set edge west
    set outer [$pad xMin]
    set span [list [expr {[$pad yMin] + 8 * $um}] [expr {[$pad yMax] - 8 * $um}]]
  } else {
    set edge east
    set outer [$pad xMax]
    set span [list [expr {[$pad yMin] + 8 * $um}] [expr {[$pad yMax] - 8 * $um}]]
  }

  # The VDD pad's strap starts on its TopMetal2 pin, the VSS pad's over its vss bus.
  set start [expr {$net eq "VDD" ? 145 * $um : 158.5 * $um}]
  set lines [ring_lines $edge $outer $span]
  if {[llength $lines] != 2} {
    error "supply pad [$inst getName] faces [llength $lines] ring lines"
  }
  set own [lsearch -inline -index 0 $lines $net]
  lassign $own - layer near far
  set jumper [expr {$layer eq "TopMetal2" && [lindex $lines 0 0] ne $net}]
  if {$jumper} {
    set landing [list [expr {182 * $um}] [expr {[lindex $lines 0 2] - 2 * $um}]]
    set end [lindex $landing 1]
    set regions [list \
      [list TopMetal2 [strip $edge $outer $span $start $end]] \
      [list TopMetal1 [strip $edge $outer $span [lindex $landing 0] $far]]]
  } else {
    set end $far
    set regions [list [list TopMetal2 [strip $edge $outer $span $start $end]]]
  }
  set fingers [fingers [free_span $inst $net $edge $span $regions] [spacing TopMetal2 [expr {$end - $start}]]]
  if {$fingers eq {}} {
    error "no room for the join of [$inst getName]"
  }

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set total 0
  foreach finger $fingers {
    set total [expr {$total + [lindex $finger 1] - [lindex $finger 0]}]
    if {$jumper} {
      odb::dbSBox_create $swire $metal2 {*}[strip $edge $outer $finger $start $end] STRIPE
      odb::dbSBox_create $swire $metal1 {*}[strip $edge $outer $finger [lindex $landing 0] $far] STRIPE
      via_array $swire [strip $edge $outer $finger {*}$landing]
      via_array $swire [strip $edge $outer $finger $near $far]
    } else {
      odb::dbSBox_create $swire $metal2 {*}[strip $edge $outer $finger $start $end] STRIPE
      if {$layer eq "TopMetal1"} {
        via_array $swire [strip $edge $outer $finger $near $far]
      }
    }
    if {$net eq "VSS"} {
      via_array $swire [strip $edge $outer $finger [expr {160 * $um}] [expr {178 * $um}]]
    }
  }
  puts [format "%s: %d fingers, %.1f um of %.1f um" [$inst getName] [llength $fingers] \
    [expr {$total / double($dbu)}] [expr {([lindex $span 1] - [lindex $span 0]) / double($dbu)}]]

  # feed point for the drop analysis: at the pad's inner edge, on the finger nearest the span's middle
  set middle [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
  set feed [lindex [lsort -integer -index 0 [lmap finger $fingers {
    list [expr {abs(([lindex $finger 0] + [lindex $finger 1]) / 2 - $middle)}] $finger
  }]] 0 1]
  lassign [strip $edge $outer $feed [expr {179 * $um}] [expr {181 * $um}]] x1 y1 x2 y2
  puts $report [format "%s %s TopMetal2 %.3f %.3f" [$inst getName] $net \
    [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
}
close $report

write_stage 2_4_pdn
