# Clock trees: root gates by the clk pad, trees for clk, afe_clk and spi_sck, repair at both corners in each mode
source [file dirname [info script]]/corners.tcl

set step $::env(CTS_STEP)

# shift-mode repair
# In shift the muxes clock the AFE and SPI domains from clk, so the AFE inputs and the paths that
# cross domains in func get hold checks of their own. One SDC is read at a time, so this repair
# has a session of its own, after the functional one.
if {$step eq "shift"} {
  read_stage_corners 4_1_cts
  set ::clock_tree_built 1
  read_sdc flow/constraints/shift.sdc
  set_wire_estimates
  set_routing_resources
  set_repair_dont_use
  estimate_parasitics -placement
  corner_figures shift
  repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -max_buffer_percent 5 -verbose
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  corner_figures repaired
  report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build/reports/4_2_shift.paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $build/reports/4_2_shift.paths.txt
  write_stage 4_2_shift
  exit
}

read_stage_corners 3_3_place
read_sdc flow/constraints/func.sdc
set_wire_estimates
set_routing_resources
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set_repair_dont_use

proc port_pad {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad"
}

# root clock gates
# The nine unit and memory gates go in a column at the core's east edge, level with the clk pad,
# each with its enable flop on its west side in the same row. Their enables are registered a
# cycle ahead on the ungated root, so they must see the clock before any tree buffer.
set pad_box [[port_pad clk] getBBox]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set row_height [expr {round(3.78 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_cg_*.u_gate [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
set gates [lsort $gates]
if {[llength $gates] != 9} {
  error "found [llength $gates] root clock gates, not 9"
}
set row [expr {($pad_y - [$core yMin]) / $row_height - [llength $gates] / 2}]
set gate_x [expr {[$core xMax] - round(30.0 * $dbu)}]
foreach name $gates {
  set gate [$block findInst $name]
  set flop [$block findInst [string map {.u_gate .enable_q_reg} $name]]
  if {$flop eq "NULL"} {
    error "no enable flop beside $name"
  }
  set y [expr {[$core yMin] + $row * $row_height}]
  set flop_x [expr {$gate_x - [[$flop getMaster] getWidth] - round(0.96 * $dbu)}]
  $gate setLocation $gate_x $y
  $flop setLocation $flop_x $y
  foreach inst [list $gate $flop] {
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
  }
  incr row 2
}

set_placement_padding -global -left 1 -right 1
detailed_placement
foreach name $gates {
  foreach inst [list [$block findInst $name] [$block findInst [string map {.u_gate .enable_q_reg} $name]]] {
    $inst setPlacementStatus LOCKED
  }
}

# ungated tree
# The tree builder gave the ungated sinks a binary H-tree over half the die (95 buffers for 214
# sinks), and all of it runs in idle. We build that tree ourselves: clusters of at most 8 sinks
# (the fanout limit), each on a small buffer at its centre, then clusters of those, then one
# trunk buffer. The root gates stay next to the pad on two buffers of their own, so they keep
# the earliest clock. The tree builder then gets only the gated nets and the two clock muxes.
proc split_sinks {sinks {span Inf}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 8 && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {[llength $sinks] <= 8 ? [llength $sinks] / 2 : 8 * ((([llength $sinks] + 7) / 8) / 2)}]
  return [concat [split_sinks [lrange $sorted 0 $first-1] $span] [split_sinks [lrange $sorted $first end] $span]]
}

proc drive_clusters {clusters master prefix} {
  set inputs {}
  set index 0
  foreach cluster $clusters {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] ${prefix}_$index]
    set net [odb::dbNet_create $::block [string map {clkbuf clknet} $prefix]_$index]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

set db [ord::get_db]
set pad_net [[[port_pad clk] findITerm p2c] getNet]
set root_gates {}
set ungated {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[lsearch -exact $gates [$inst getName]] >= 0} {
    lappend root_gates [list $iterm $x $y]
  } else {
    lappend ungated [list $iterm $x $y]
  }
}
# Leaves span at most 100 um: on the first routed layout, sg13g2_buf_2 leaves of up to 8 sinks over
# wider boxes gave 323 ps of clock slew at the typical corner against 150.
# Sinks within 500 um of the root, the east control region among them, get a tree of their own
# with its trunk there. A tree over all sinks put its trunk at their centre, 850 um west of the
# pad, and ran branches back east; the repeaters on those wires were a third of the idle power.
set root_x [expr {[$core xMax] - round(12.0 * $dbu)}]
set near {}
set far {}
foreach sink $ungated {
  if {abs([lindex $sink 1] - $root_x) + abs([lindex $sink 2] - $pad_y) <= 500 * $dbu} {
    lappend near $sink
  } else {
    lappend far $sink
  }
}
set leaves [drive_clusters [split_sinks $near [expr {100 * $dbu}]] sg13g2_buf_4 clkbuf_ungated_leaf]
set branches [drive_clusters [split_sinks $leaves] sg13g2_buf_8 clkbuf_ungated_branch]
set trunk [drive_clusters [list $branches] sg13g2_buf_16 clkbuf_ungated_trunk]
set gate_drivers [drive_clusters [split_sinks $root_gates] sg13g2_buf_4 clkbuf_root_gates]
foreach input [concat $trunk $gate_drivers] {
  [lindex $input 0] connect $pad_net
}

# The far sinks (the sample FIFO's read side by the west pads) get leaves and branches where they
# are, and a trunk of their own where there are several branches, fed from the root by a chain of
# sg13g2_buf_8 every 280 um at most, below the 300 um at which repair_clock_nets would put
# sg13g2_buf_16 there, which take more power in idle.
set far_leaves {}
set far_branches {}
if {$far ne {}} {
  set far_leaves [drive_clusters [split_sinks $far [expr {100 * $dbu}]] sg13g2_buf_4 clkbuf_ungated_far_leaf]
  set far_branches [drive_clusters [split_sinks $far_leaves [expr {300 * $dbu}]] sg13g2_buf_8 clkbuf_ungated_far_branch]
  if {[llength $far_branches] > 1} {
    set far_branches [drive_clusters [list $far_branches] sg13g2_buf_16 clkbuf_ungated_far_trunk]
  }
}
set repeaters 0
foreach input $far_branches {
  lassign $input iterm x y
  set length [expr {abs($x - $root_x) + abs($y - $pad_y)}]
  set count [expr {int(ceil($length / (280.0 * $dbu))) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($count + 1)}]
    set along [expr {$fraction * $length}]
    set run_x [expr {abs($x - $root_x)}]
    if {$along <= $run_x} {
      set at_x [expr {round($root_x + ($x > $root_x ? 1 : -1) * $along)}]
      set at_y $pad_y
    } else {
      set at_x $x
      set at_y [expr {round($pad_y + ($y > $pad_y ? 1 : -1) * ($along - $run_x))}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] clkbuf_ungated_repeater_$repeaters]
    set net [odb::dbNet_create $block clknet_ungated_repeater_$repeaters]
    $net setSigType CLOCK
    $buffer setLocation $at_x $at_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    $iterm connect $net
    set iterm [$buffer findITerm A]
    incr repeaters
  }
  $iterm connect $pad_net
}
puts "ungated tree: [llength $near] near and [llength $far] far sinks, [llength $leaves] + [llength $far_leaves] leaves,\
  [llength $branches] + [llength $far_branches] branches, $repeaters repeaters, [llength $gate_drivers] gate drivers"

# gated trees
# The Liberty fanout limit of 8 binds the tree too: leaf clusters of 8 at most, and a buffer every
# 100 um on long nets (at 200 um the builder hung 16 loads on some branch buffers). Leaves of
# sg13g2_buf_4 over clusters of 100 um left 93 clock pins over the typical corner's 150 ps on the
# first routed layout, so the leaves are sg13g2_buf_8 over 80 um. The register clock gates count as
# macros to the builder and get the same limit.
# The dummy loads that balance the tree fail here (CTS-0118, no master for sg13g2_inv_4 with two
# corners loaded), so the tree goes without them.
set tree_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach mux {u_afe_clk_mux.u_mux u_spi_sck_mux.u_mux} {
  lappend tree_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 80 -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# drivers of the long root nets
# The pad and the gates are weak drivers, and the first buffer below each sits at the middle of its
# sinks, up to 1.5 mm away: each gets a strong buffer beside it. The tree builder skips a net that
# already has a buffer, so these come after it.
set pad_x [expr {[$core xMax] - round(12.0 * $dbu)}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$pad_net getName] -location [list [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]] \
  -buffer_name clk_root_buffer -net_name clk_root
foreach name $gates {
  set gate [$block findInst $name]
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  set unit [string map {u_cg_ "" .u_gate ""} $name]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [list [expr {($x + [[$gate getMaster] getWidth]) / double($dbu) + 1.0}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_${unit}_root_buffer -net_name clk_${unit}_root
}
# long clock wires
# The ungated branches reach the FIFO read side 1.5 mm west of the column, and some register gates of a
# unit hang straight on a branch buffer of the builder's tree. Their wires get repeaters.
# sg13g2_buf_8 serves as a repeater every 300 um; the repair would take sg13g2_buf_16, which on
# the ungated branches toggles in idle at about 1.5 times the power.
set_dont_use [get_lib_cells sg13g2_buf_16]
repair_clock_nets -max_wire_length 300
unset_dont_use [get_lib_cells sg13g2_buf_16]

# leaf buffers across a macro
# On run clean-signoff the worst clock pins at the typical corner (up to 204.5 ps against 150) were
# on leaves whose buffer the legalizer had put on the far side of a path memory from its flops, so
# the router took the leaf wire round the macro. A leaf buffer more than 40 um from the centre of
# its flops goes to that centre, or, where that lies on a macro, just outside it on the flops' side.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
proc macro_at {x y} {
  foreach box $::macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $box
    }
  }
  return {}
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [$inst getPlacementStatus] eq "LOCKED"} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || $xs eq {}} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] at_x at_y
  if {abs($x - $at_x) + abs($y - $at_y) <= 40 * $dbu} {
    continue
  }
  set box [macro_at $x $y]
  if {$box ne {}} {
    set above [llength [lmap value $ys {expr {$value > ([$box yMin] + [$box yMax]) / 2 ? 1 : [continue]}}]]
    set y [expr {2 * $above >= [llength $ys] ? [$box yMax] + round(2 * $dbu) : [$box yMin] - round(6 * $dbu)}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "leaf buffers moved to their flops: $moved"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# tree report before repair
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
estimate_parasitics -placement
set report $build/reports/4_1_cts.tree.txt
# report_clock_skew -clocks fails in this release (an unset variable), so every clock is reported.
report_clock_latency -digits 3 > $report
report_clock_skew -digits 3 >> $report
corner_figures tree

# timing repair
# The scan data pins keep their hold checks in func, so the shift paths get their hold repair here.
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -max_buffer_percent 20 -verbose

# Repair can resize an enable flop so that it no longer fits beside its locked gate, so the column
# is legalized with the rest, which moves it by a few sites at most.
foreach name $gates {
  foreach inst [list [$block findInst $name] [$block findInst [string map {.u_gate .enable_q_reg} $name]]] {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
corner_figures repaired

# clock pin slews
# Sign-off holds them to 150 ps at the typical corner, which is about 190 ps at the slow one.
set slews [lmap pin [get_pins -hierarchical */CLK] {get_property $pin slew_max}]
set slews [lsort -real -decreasing [lmap slew $slews {expr {$slew eq "" ? [continue] : $slew}}]]
puts [format "clock pins: worst slew %.3f ns, %d over 0.19 ns" [lindex $slews 0] \
  [llength [lmap slew $slews {expr {$slew > 0.19 ? $slew : [continue]}}]]]

report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $build/reports/4_1_cts.paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $build/reports/4_1_cts.paths.txt
write_stage 4_1_cts
