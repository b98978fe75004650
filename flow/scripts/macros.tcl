# SRAM placement from the floorplan plan, with halos and blockages
source [file dirname [info script]]/load.tcl

read_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# A macro goes by its wrapper instance, whatever the generate blocks inside are called.
proc macro {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "wrapper $name holds [llength $found] macros"
  }
  return [lindex $found 0]
}

proc size {name} {
  set master [[macro $name] getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

lassign [size u_iq_i] iq_w iq_h
lassign [size u_path0] path_w path_h
lassign [size u_sino0] sino_w sino_h
lassign [size u_image] image_w image_h

source [file dirname [info script]]/plan.tcl

# The east column stacks u_image, its channel, two banks, the centre channel, the back gap,
# u_path2, its channel and u_path0: what the core has above that, beside the snapping allowance,
# goes to the centre channel, where u_recon's lanes are the densest logic of the core (release 1.2:
# about 55% of the channel's free area against about 25% elsewhere, specification's Floorplan).
set spare [expr {$height - $image_h - 2 * $sino_h - $plan_centre_channel - $plan_back_gap - 2 * $path_h - 2 * $plan_pin_channel \
  - $plan_snap_allowance}]
if {$spare < 0} {
  error "the core is [format %.1f [expr {-$spare}]] um too low for the macro stack"
}
# u_path0 and u_path2 both snap down, so their channel keeps one track's pitch of the allowance.
set image_channel $plan_pin_channel
set path_channel [expr {$plan_pin_channel + 0.42}]
set centre_channel [expr {$plan_centre_channel + $spare - 0.42}]

# The centre row holds the I/Q macros, the back gap, the west strip, two banks and the east strip:
# what the core has across beyond that goes to the east strip, beside u_recon and the clock root.
set east_strip [expr {$width - $iq_w - $plan_back_gap - $plan_west_strip - 2 * $sino_w - $plan_side_gap}]
if {$east_strip < $plan_east_strip} {
  error "the core is [format %.1f [expr {$plan_east_strip - $east_strip}]] um too narrow for the centre row"
}

# placements, core coordinates
# u_iq_i: south-west corner, pins north
set place(u_iq_i) [list 0.0 0.0 MX]
# u_iq_q: above u_iq_i across the lock-in channel, pins south
set place(u_iq_q) [list 0.0 [expr {$iq_h + $plan_lockin_channel}] R0]
# u_path1: north-east corner, pins south
set place(u_path1) [list [expr {$width - $path_w}] [expr {$height - $path_h}] R0]
# u_path0: west of u_path1 on the north edge, pins south
set place(u_path0) [list [expr {$width - 2 * $path_w - $plan_side_gap}] [expr {$height - $path_h}] R0]
# u_path2: below u_path0 across the path processor's channel, pins north
set place(u_path2) [list [lindex $place(u_path0) 0] [expr {$height - 2 * $path_h - $path_channel}] MX]
# u_image: south-east corner, pins north
set place(u_image) [list [expr {$width - $image_w}] 0.0 MX]
# lower banks: above u_peak's channel, west of the east strip, pins north
set lower_y [expr {$image_h + $image_channel}]
set place(u_sino3) [list [expr {$width - $east_strip - $sino_w}] $lower_y MX]
set place(u_sino2) [list [expr {$width - $east_strip - 2 * $sino_w - $plan_side_gap}] $lower_y MX]
# upper banks: across the centre channel from the lower banks, pins south
set upper_y [expr {$lower_y + $sino_h + $centre_channel}]
set place(u_sino1) [list [lindex $place(u_sino3) 0] $upper_y R0]
set place(u_sino0) [list [lindex $place(u_sino2) 0] $upper_y R0]

# The north-west corridor keeps the AFE outputs a way to the north pads.
set corridor [lindex $place(u_path0) 0]
if {$corridor < $plan_corridor} {
  error "the north-west corridor is [format %.1f $corridor] um, under $plan_corridor um"
}
if {[lindex $place(u_iq_q) 1] + $iq_h > [lindex $place(u_path2) 1]} {
  error "u_iq_q reaches u_path2"
}
if {[lindex $place(u_sino2) 0] < $iq_w + $plan_back_gap} {
  error "the lower banks crowd u_iq_q"
}

# Each origin snaps onto the Metal2 and Metal3 track pitches (0.48 um in x, 0.42 um in y): down
# for the macros flush with the core's east or north edge, which so stay inside it, and for
# u_path2 below u_path0, up for the others, so no channel narrows.
foreach name [lsort [array names place]] {
  lassign $place($name) x y orientation
  set x [expr {$x0 + floor($x / 0.48 + 1e-6) * 0.48}]
  if {$name in {u_path0 u_path1 u_path2}} {
    set y [expr {$y0 + floor($y / 0.42 + 1e-6) * 0.42}]
  } else {
    set y [expr {$y0 + ceil($y / 0.42 - 1e-6) * 0.42}]
  }
  place_macro -macro_name [[macro $name] getName] -location [list $x $y] -orientation $orientation -exact
  [macro $name] setPlacementStatus FIRM
}

# The snapped places still keep the plan's channels.
proc bottom {name} { expr {[[[macro $name] getBBox] yMin] / double($::dbu)} }
proc top {name} { expr {[[[macro $name] getBBox] yMax] / double($::dbu)} }
foreach {lower upper channel} [list u_iq_i u_iq_q $plan_lockin_channel u_sino2 u_sino0 $plan_centre_channel \
  u_sino0 u_path2 $plan_back_gap u_image u_sino3 $plan_pin_channel u_path2 u_path0 $plan_pin_channel] {
  if {[bottom $upper] - [top $lower] < $channel - 1e-3} {
    error "$lower to $upper: [format %.2f [expr {[bottom $upper] - [top $lower]}]] um, under $channel um"
  }
}

# Every macro of the netlist has its place.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place"
  }
}

# halos
cut_rows -halo_width_x $plan_halo -halo_width_y $plan_halo

# blockages
# A strip under 40 um between a macro and the core edge or another macro would strand its cells.
set strip 40.0
set boxes {}
foreach name [array names place] {
  set box [[macro $name] getBBox]
  lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set blocked {}
foreach box $boxes {
  lassign $box left bottom right top
  set west $x0
  set east $x1
  set south $y0
  set north $y1
  foreach other $boxes {
    lassign $other oleft obottom oright otop
    if {$obottom < $top && $otop > $bottom} {
      if {$oright <= $left} { set west [expr {max($west, $oright)}] }
      if {$oleft >= $right} { set east [expr {min($east, $oleft)}] }
    }
    if {$oleft < $right && $oright > $left} {
      if {$otop <= $bottom} { set south [expr {max($south, $otop)}] }
      if {$obottom >= $top} { set north [expr {min($north, $obottom)}] }
    }
  }
  if {$left - $west > 1.0 && $left - $west < $strip} { lappend blocked [list $west $bottom $left $top] }
  if {$east - $right > 1.0 && $east - $right < $strip} { lappend blocked [list $right $bottom $east $top] }
  if {$bottom - $south > 1.0 && $bottom - $south < $strip} { lappend blocked [list $left $south $right $bottom] }
  if {$north - $top > 1.0 && $north - $top < $strip} { lappend blocked [list $left $top $right $north] }
}
foreach region [lsort -unique $blocked] {
  create_blockage -region $region
}

# macro report
set report [open $build/reports/macros.txt w]
puts $report [format "core_um %.2f x %.2f" $width $height]
puts $report [format "channels_um image %.1f path %.1f centre %.1f back %.1f lockin %.1f corridor %.1f east_strip %.1f" \
  $image_channel $path_channel $centre_channel $plan_back_gap $plan_lockin_channel $corridor $east_strip]
puts $report [format "halo_um %.1f" $plan_halo]
foreach name [lsort [array names place]] {
  set inst [macro $name]
  set box [$inst getBBox]
  puts $report [format "%-8s %-32s %-3s %8.2f %8.2f %8.2f %8.2f" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach region [lsort -unique $blocked] {
  puts $report "blockage [join [lmap value $region {format %.2f $value}] { }]"
}
close $report

write_stage 2_2_macros
