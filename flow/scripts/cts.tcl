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

proc through_buffers {iterm direction} {
  set inst [$iterm getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return [list $iterm]
  }
  set next [$inst findITerm [expr {$direction eq "forward" ? "X" : "A"}]]
  set found {}
  foreach other [[$next getNet] getITerms] {
    if {$direction eq "forward" ? [$other isInputSignal] : [$other isOutputSignal]} {
      lappend found {*}[through_buffers $other $direction]
    }
  }
  return $found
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

# the interrupt register
# irq must leave its register within the cycle, and its pad takes 5.3 ns into 10 pF at the slow
# corner (0.198 ns more for the buffer across 1.2 mm from u_regs on a flow of 668ce97), while sign-off
# wants irq_reg's clock within 0.5 ns of the mean of clk (2.942 ns there). The register and any
# buffer between it and its pad go beside the pad, by the root column, where the tree stage
# then sets its clock pin between the two bounds (port registers, below).
set irq_pad [$block findInst u_pad_irq]
set pad_box [$irq_pad getBBox]
set irq_y [expr {[$core yMin] + (([$pad_box yMin] + [$pad_box yMax]) / 2 - [$core yMin]) / $row_height * $row_height}]
set iterm {}
foreach candidate [[[$irq_pad findITerm c2p] getNet] getITerms] {
  if {[$candidate isOutputSignal]} {
    set iterm $candidate
  }
}
set irq_insts {}
while {$iterm ne {}} {
  set inst [$iterm getInst]
  lappend irq_insts $inst
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  set next {}
  foreach candidate [[[$inst findITerm A] getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set next $candidate
    }
  }
  set iterm $next
}
if {[[[lindex $irq_insts end] getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
  error "the irq pad is not driven by a scan flop through buffers: [lmap inst $irq_insts {$inst getName}]"
}
set x [expr {$gate_x + round(10.0 * $dbu)}]
foreach inst $irq_insts {
  set x [expr {$x - [[$inst getMaster] getWidth] - round(0.96 * $dbu)}]
  $inst setLocation $x $irq_y
  $inst setPlacementStatus PLACED
}
puts "irq register [[lindex $irq_insts end] getName] beside its pad, with [expr {[llength $irq_insts] - 1}] buffers"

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

# Clusters grown by merging, for the far part of the ungated tree: each step joins the two clusters
# whose joint box is smallest, while a cluster keeps at most size sinks and its box at most span on
# either side. Halving by count, as split_sinks does, left 11 of the 23 far leaves of a flow of
# 668ce97 with one or two flops, and 7 branches for them; each leaf and branch toggles in idle.
proc group_sinks {sinks size span} {
  set clusters [lmap sink $sinks {list [list $sink] [lindex $sink 1] [lindex $sink 1] [lindex $sink 2] [lindex $sink 2]}]
  while {1} {
    set best {}
    set best_cost Inf
    set count [llength $clusters]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $clusters $i] members_i x0_i x1_i y0_i y1_i
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $clusters $j] members_j x0_j x1_j y0_j y1_j
        if {[llength $members_i] + [llength $members_j] > $size} {
          continue
        }
        set width [expr {max($x1_i, $x1_j) - min($x0_i, $x0_j)}]
        set height [expr {max($y1_i, $y1_j) - min($y0_i, $y0_j)}]
        if {max($width, $height) > $span} {
          continue
        }
        if {$width + $height < $best_cost} {
          set best_cost [expr {$width + $height}]
          set best [list $i $j]
        }
      }
    }
    if {$best eq {}} {
      break
    }
    lassign $best i j
    lassign [lindex $clusters $i] members_i x0_i x1_i y0_i y1_i
    lassign [lindex $clusters $j] members_j x0_j x1_j y0_j y1_j
    set merged [list [concat $members_i $members_j] [expr {min($x0_i, $x0_j)}] [expr {max($x1_i, $x1_j)}] \
      [expr {min($y0_i, $y0_j)}] [expr {max($y1_i, $y1_j)}]]
    set clusters [lreplace [lreplace $clusters $j $j] $i $i $merged]
  }
  return [lmap cluster $clusters {lindex $cluster 0}]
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
# Every sink that placement held in the east region counts as near as well.
set root_x [expr {[$core xMax] - round(12.0 * $dbu)}]
set east_region [$block findRegion ungated_east]
if {$east_region eq "NULL"} {
  error "the placed database has no region ungated_east"
}
set east_box [lindex [$east_region getBoundaries] 0]
set near {}
set far {}
foreach sink $ungated {
  set x [lindex $sink 1]
  set y [lindex $sink 2]
  if {abs($x - $root_x) + abs($y - $pad_y) <= 500 * $dbu
      || ($x >= [$east_box xMin] && $x <= [$east_box xMax] && $y >= [$east_box yMin] && $y <= [$east_box yMax])} {
    lappend near $sink
  } else {
    lappend far $sink
  }
}
set leaves [drive_clusters [split_sinks $near [expr {100 * $dbu}]] sg13g2_buf_4 clkbuf_ungated_leaf]
set branches [drive_clusters [split_sinks $leaves] sg13g2_buf_8 clkbuf_ungated_branch]
# A single branch hangs on the pad net itself: a trunk buffer for one load only adds power.
set trunk [expr {[llength $branches] > 1 ? [drive_clusters [list $branches] sg13g2_buf_16 clkbuf_ungated_trunk] : $branches}]
set gate_drivers [drive_clusters [split_sinks $root_gates] sg13g2_buf_4 clkbuf_root_gates]
foreach input [concat $trunk $gate_drivers] {
  [lindex $input 0] connect $pad_net
}

# Since release 1.2 placement holds every ungated sink in the east region, so no sink is far on its
# layouts. Far sinks (in release 1.1 the sample FIFO's read side by the west pads) get leaves and
# branches where they are, and a trunk of their own where there are several branches, fed from the root by a chain of
# repeaters every 280 um at most, below the 300 um at which repair_clock_nets would put its own
# buffers there. All of it toggles in idle, so above the leaves it uses the smallest buffer that
# keeps the clock pins' slew: on the first 1.1 layout (run release-1-1-signoff) the ungated tree
# and its repeaters took 0.9 of the 1.49 mW of idle cell power. With sg13g2_buf_4 branches and
# chain, an sg13g2_buf_8 far trunk and pad buffer, no near trunk over a single branch and the
# repair's buffers on the ungated tree resized to sg13g2_buf_4, the tree stage of that run's
# placement read 1.015 mW of idle cell power against 1.169 mW (placement parasitics, that run's idle
# activity). Sizing the gated trees' repair buffers down as well broke the 0.19 ns clock-pin slew
# on ten pins (wire repeaters that drive leaves of eight flops). The buffers on the way to the AFE
# and SPI clock muxes then go back to their old sizes (below, after the repair), which leaves
# 1.112 mW at the tree stage of that placement, 0.057 mW under the old tree.
set far_leaves {}
set far_branches {}
set far_branch_count 0
if {$far ne {}} {
  set far_leaves [drive_clusters [group_sinks $far 8 [expr {100 * $dbu}]] sg13g2_buf_4 clkbuf_ungated_far_leaf]
  # A branch with a single leaf gets no buffer of its own: the leaf hangs on the trunk.
  set groups [group_sinks $far_leaves 8 [expr {300 * $dbu}]]
  set far_branches [drive_clusters [lmap group $groups {expr {[llength $group] > 1 ? $group : [continue]}}] sg13g2_buf_4 clkbuf_ungated_far_branch]
  foreach group $groups {
    if {[llength $group] == 1} {
      lappend far_branches [lindex $group 0]
    }
  }
  set far_branch_count [expr {[llength $far_branches] - [llength [lmap group $groups {expr {[llength $group] == 1 ? 1 : [continue]}}]]}]
  if {[llength $far_branches] > 8} {
    error "the far trunk would drive [llength $far_branches] branches and leaves, over the fanout limit of 8"
  }
  if {[llength $far_branches] > 1} {
    set far_branches [drive_clusters [list $far_branches] sg13g2_buf_8 clkbuf_ungated_far_trunk]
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
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] clkbuf_ungated_repeater_$repeaters]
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
  [llength $branches] + $far_branch_count branches, $repeaters repeaters, [llength $gate_drivers] gate drivers"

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
# The tree builder moves each register gate to the middle of its flops. The gates that placement
# held in the east region stay there, so that their ungated clock wire is short and the long wire
# to their flops is gated: in a trial (run region-trial-1-2) the builder drew the 20 of them back up
# to 1.4 mm west, and the repeaters on their ungated wires took 0.52 mW in idle.
set held_gates {}
foreach inst [$east_region getRegionInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_cg_* [$inst getName]]} {
    lappend held_gates [list $inst {*}[$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus FIRM
  }
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 80 -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set returned 0
foreach held $held_gates {
  lassign $held inst x y orient
  if {[$inst getLocation] ne [list $x $y]} {
    $inst setLocation $x $y
    $inst setOrient $orient
    incr returned
  }
  $inst setPlacementStatus PLACED
}
puts "register gates held in the east region: [llength $held_gates], [expr {$returned}] returned after the tree builder"
if {[llength $held_gates] < 10} {
  error "only [llength $held_gates] register gates found in the east region"
}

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
# The clock muxes' test gates drive wires of up to 1.7 mm to the muxes (quiet in func), and some
# register gates of a unit hang straight on a branch buffer of the builder's tree. Their wires get
# repeaters.
# sg13g2_buf_8 serves as a repeater every 300 um; the repair would take sg13g2_buf_16, which on
# the ungated branches toggles in idle at about 1.5 times the power.
set_dont_use [get_lib_cells sg13g2_buf_16]
repair_clock_nets -max_wire_length 300
unset_dont_use [get_lib_cells sg13g2_buf_16]

# The repair's buffers on the ungated tree drive only wire and the next buffer or a few flops, and
# toggle in idle: they become sg13g2_buf_4. The walk stops at the clock gates, so the gated trees,
# whose repeaters drive leaves of eight flops, keep sg13g2_buf_8.
set ungated_repair 0
set nets [list $pad_net]
while {$nets ne {}} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match wire* [$inst getName]] || [string match max_length* [$inst getName]]} {
        if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} {
          $inst swapMaster [$db findMaster sg13g2_buf_4]
          incr ungated_repair
        }
      }
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set nets $next
}
puts "ungated tree: $ungated_repair repair buffers resized to sg13g2_buf_4"

# In shift the AFE and SPI clock muxes take clk through their test gates, which sit in the east
# region on the ungated tree, and the gates' own trees carry it to the muxes. In release 1.1 they
# took it from the far part of the ungated tree, and with the smaller buffers all the way, the ECO's
# hold round left -0.485 ns of shift hold at u_afe.sample_data[0]_reg/SCD, the first flop of scan
# chain 0, with 0.105 ns of func setup for a delay cell (run release-1-1, first attempt, commit
# 11510d9). The repair's repeaters on the paths from the pad to both muxes are therefore
# sg13g2_buf_8, the size of release 1.0's tree, ahead of the test gate as well as behind it. The
# walk must pass each mux's test gate and reach u_pad_clk.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}
set restored {}
foreach name {u_afe_clk_mux u_spi_sck_mux} {
  set mux [$block findInst $name.u_mux]
  set gate [$block findInst $name.u_test_gate]
  if {$mux eq "NULL" || $gate eq "NULL"} {
    error "$name has no u_mux or u_test_gate in the database"
  }
  set path {}
  set passed 0
  set driver [clock_driver [$mux findITerm A1]]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {$inst eq $gate} {
      set passed 1
      set driver [clock_driver [$inst findITerm CLK]]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend path $inst
      set driver [clock_driver [$inst findITerm A]]
    } else {
      break
    }
  }
  if {!$passed || $driver eq "NULL" || [[$driver getInst] getName] ne "u_pad_clk"} {
    error "the clk path to $name.u_mux/A1 does not pass its test gate to u_pad_clk"
  }
  foreach inst $path {
    set master [[$inst getMaster] getName]
    if {([string match wire* [$inst getName]] || [string match max_length* [$inst getName]]) && $master ne "sg13g2_buf_8"} {
      $inst swapMaster [$db findMaster sg13g2_buf_8]
      lappend restored "[$inst getName] sg13g2_buf_8"
    }
  }
  puts "clk path to $name.u_mux/A1: [llength $path] buffers, through $name.u_test_gate"
}
puts "ungated tree, repeaters on the clk paths to the clock muxes resized to sg13g2_buf_8: [expr {$restored eq {} ? {none} : [join $restored {, }]}]"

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

# sinks far from their leaf buffer
# The tree builder's clustering is no hard bound: on a trial of 7e6cd56 it hung
# u_regs.path_men[2]_reg on a leaf with three flops 265 um away, and after routing its clock pin read
# 158.2 ps at the typical corner against 150 (on a flow of 668ce97, 184.5 ps). On that trial 16 sinks
# lay more than 150 um from their leaf buffer, 11 of them over 200 um, most on leaves whose buffer
# the legalizer had moved. Each flop among them gets an sg13g2_buf_4 of its own beside it, shared
# with the leaf's other far flops within 60 um of it. Clock gates and the clock muxes keep their
# leaf: a buffer in front of the AFE clock mux made the AFE domain late in shift, and scan_in[0]
# into u_fifo.words[147]_reg/SCD missed hold by 0.864 ns at the slow corner after routing (flow of
# b46e79b).
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] bx by
  set far {}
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
    if {abs($x - $bx) + abs($y - $by) > 150 * $dbu
        && [string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
      lappend far [list $iterm $x $y]
    }
  }
  if {!$leaf} {
    continue
  }
  while {$far ne {}} {
    lassign [lindex $far 0] first fx fy
    set group {}
    set rest {}
    foreach sink $far {
      if {abs([lindex $sink 1] - $fx) + abs([lindex $sink 2] - $fy) <= 60 * $dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group] * $dbu)}]
    set pins [lmap sink $group {get_pins "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]"}]
    puts [format "far sinks of %s: %s at %.1f %.1f um, %.1f um from it" [$inst getName] [lmap sink $group {[[lindex $sink 0] getInst] getName}] $x $y \
      [expr {(abs($fx - $bx) + abs($fy - $by)) / double($dbu)}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split
    incr split
  }
}
puts "far leaf sinks: $split buffers"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port registers
# Sign-off holds every register on a port path of clk within 0.5 ns of the mean clock arrival over
# all of clk's registers, at each corner. The gated trees pass a root gate, its root buffer and the
# register gates, so that mean lies 1.2 ns after the ungated tree at the slow corner (u_regs.irq_reg
# at 1.731 ns against 2.942 on a flow of 668ce97). The port registers of clk are irq_reg, which
# drives the irq pad, and the heads of the chains that start in the clk domain, which take scan_in;
# all of them are ungated. Each one's clock pin gets a buffer for its slew and, ahead of it, delay
# cells, each the largest that keeps the pin at most 0.1 ns past the mean, until the pin is within
# 0.15 ns of the mean at the slow corner. Buffers and delay cells slow down with the corner as the
# tree does. The placement's estimates put the ungated tree 0.2 ns nearer the mean than the routed
# layout did on that flow (1.03 against 1.21 ns), so the pins aim at the mean itself.
set port_pins {}
foreach iterm [[[[$block findInst u_pad_irq] findITerm c2p] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    foreach driver [through_buffers $iterm backward] {
      lappend port_pins [get_pins [[$driver getInst] getName]/CLK]
    }
  }
}
foreach pad [$block getInsts] {
  if {![string match u_pad_scan_in_* [$pad getName]]} {
    continue
  }
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $pad} {
      continue
    }
    foreach load [through_buffers $iterm forward] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        set pin [get_pins [[$load getInst] getName]/CLK]
        if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
          lappend port_pins $pin
        }
      }
    }
  }
}
set port_pins [lmap name [lsort -unique [lmap pin $port_pins {get_full_name $pin}]] {get_pins $name}]
if {[llength $port_pins] < 2} {
  error "found [llength $port_pins] port registers of clk: irq_reg and at least one chain head expected"
}
# The mean over the clock pins of the registers that clk alone reaches, as sign-off takes it
set clk_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "clk"} {
    lappend clk_pins $pin
  }
}
proc clk_mean {} {
  set arrivals [lmap pin $::clk_pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set irq_name [[lindex $irq_insts end] getName]/CLK
set port_delays 0
foreach pin $port_pins {
  set name [get_full_name $pin]
  # Placement's estimates read the mean 0.265 ns and the root's part of the tree 0.14 ns later than
  # the routed layout did on the flow of 668ce97, so irq_reg aims 0.42 ns ahead of the estimated
  # mean, about 0.3 ns ahead of it once routed. Beside its pad, irq left 0.33 ns of setup at the
  # placement's estimates on a trial of this stage at 0.5 ns ahead of the mean.
  if {$name eq $irq_name} {
    set offset -0.42
    set tolerance 0.06
  } else {
    set offset 0.0
    set tolerance 0.12
  }
  set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$flop getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set arrival [get_property $pin arrival_max_rise]
  set before $arrival
  if {$arrival < [clk_mean] + $offset - $tolerance} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] -location $location -buffer_name clkbuf_port -net_name clknet_port
    set stage [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] -filter "direction == input"]
    incr port_delays
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
  }
  while {$arrival < [set mean [clk_mean]] + $offset - $tolerance} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $stage] -location $location -buffer_name clkdly_port -net_name clknet_port_delay
    set cell_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $stage] -filter "direction == output"]]
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      if {$cell ne "sg13g2_dlygate4sd3_1"} {
        replace_cell $cell_inst $cell
      }
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= [clk_mean] + $offset + $tolerance} {
        break
      }
    }
    set stage [get_pins -of_objects $cell_inst -filter "direction == input"]
    incr port_delays
    if {$port_delays > 40} {
      error "port register $name still at $arrival ns against a mean of $mean ns"
    }
  }
  puts [format "port register %s: %.3f -> %.3f ns at the slow corner, mean %.3f ns, aim %+.2f" $name $before $arrival [clk_mean] $offset]
}
puts "port registers: $port_delays cells on their clock pins"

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
