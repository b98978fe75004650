# ECO on the routed database: electrical and timing repair on extracted parasitics, then an incremental route
source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Rounds: electrical and setup repair in func, then in shift, since the reset's bound and the shift
# paths are timed only in shift.sdc; then hold in both modes at the three corners at once, on a
# fresh extraction of what the first two rounds split and rerouted.
set mode $::env(ECO_STEP)
set input [dict get {func 5_2_route shift 6_1_eco hold 6_2_eco} $mode]
set output [dict get {func 6_1_eco shift 6_2_eco hold 6_3_eco} $mode]
set corners [expr {$mode eq "hold" ? {slow typ fast} : {slow fast}}]

# parasitics
# The routed wires are extracted with the kit's rules in a session of their own, so that repair
# sees the slews and slacks that sign-off reports.
if {[info exists ::env(ECO_EXTRACT)]} {
  set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : $input}]
  read_stage_corners $stage
  write_routed_spef $build/reports/$stage.extracted $corners
  exit
}

# The hold round's result is judged on its own extraction, against the figures of its input.
if {[info exists ::env(ECO_CHECK)]} {
  read_stage_scenes $output $build/reports/$output.extracted
  set after [scene_figures eco]
  set file [open $build/reports/$output.input_figures.txt]
  set before [read $file]
  close $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$output.electrical_after.txt
  foreach {scene setup_before hold_before} $before {scene_after setup_after hold_after} $after {
    if {$setup_after < min($setup_before, 0.0) - 1e-3 || $hold_after < min($hold_before, 0.0) - 1e-3} {
      puts "eco: $mode round dropped at $scene"
      file copy -force $build/$input.odb $build/$output.odb
      # file copy keeps the input's time, which make would take for a stage older than its stamp
      file mtime $build/$output.odb [clock seconds]
      break
    }
  }
  exit
}

# hold repair on the extraction
# The resizer reads global-route parasitics for every net once incremental routing is on, which
# showed 28 hold misses as met after 4 buffers. So hold is repaired with the sign-off view alone,
# in a session that only writes the buffers it added, and the routing session inserts them again.
set spef $build/reports/$input.extracted
set hold_buffers $build/reports/$output.hold_buffers.tcl
if {$mode eq "hold" && ![info exists ::env(ECO_ROUTE)]} {
  read_stage_scenes $input $spef
  set_repair_dont_use
  # The repair legalizes what it inserts, which failed among the fill cells on a flow of b46e79b
  # (DPL-0036 on two fillers and iq_b_rdata[1]_reg). This session writes only the buffers and their
  # places; the routing session removes the fill too and fills again.
  remove_fillers
  set file [open $build/reports/$output.input_figures.txt w]
  puts $file [scene_figures routed]
  close $file
  set block [ord::get_db_block]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }

  # clock pins over the slew limit
  # Sign-off holds a register's clock pin to 150 ps at the typical corner. On the sign-off run of
  # 8cec384 four flops of u_lockin and u_mbist read 152.9 ps, two on each of two sg13g2_buf_8
  # repeaters that repair_clock_nets had left 235 and 283 um from them. The driver of a flop's clock
  # pin over 140 ps at the typical corner of this extraction takes the next larger buffer. A buffer
  # in series beside the flops mended the slew too, but its delay on the launching clock cost 0.23 ns
  # of setup at the slow corner, and the round was dropped. The routing session replays the resizing
  # with the hold buffers, and the hold repair below already times it.
  proc typ_slew {pin} {
    sta::redirect_string_begin
    report_slews -digits 4 -scenes func_typ $pin
    set text [sta::redirect_string_end]
    set values {}
    foreach {edge range} [lrange $text 1 end] {
      lappend values {*}[split $range :]
    }
    if {$values eq {} || ![string is double -strict [lindex $values 0]]} {
      error "cannot read the slew of [get_full_name $pin] from: $text"
    }
    return [tcl::mathfunc::max {*}$values]
  }
  set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  set moves {}
  set handled [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match {sg13g2_*df*} [[$inst getMaster] getName]] || [set slew [typ_slew $pin]] <= 0.140} {
      continue
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set driver_name [get_full_name $driver]
    if {[dict exists $handled $driver_name]} {
      continue
    }
    dict set handled $driver_name 1
    set master [get_property $driver ref_name]

    # A late repair buffer can stand at the far end of its wire: on the first layout of 1.1,
    # wire16963 sat 290 um from its four u_regs flops by the path memories, which read 206 ps. Such a
    # driver, over 60 um from the middle of its flops, moves there. The extraction still holds the
    # old wire, so this session does not see the gain; the routing session routes the moved nets anew.
    set driver_inst [sta::sta_to_db_inst $driver]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$driver_inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    lassign [$driver_inst getLocation] driver_x driver_y
    set middle_x [expr {$sum_x / $count}]
    set middle_y [expr {$sum_y / $count}]
    if {abs($middle_x - $driver_x) + abs($middle_y - $driver_y) > 60.0 * [$block getDefUnits]} {
      $driver_inst setLocation $middle_x $middle_y
      lappend moves [list move_clock_driver [$driver_inst getName] $middle_x $middle_y]
      puts [format "eco: %s at %.4f ns, its driver %s moved %.0f um to the middle of its %d flops" [get_full_name $pin] $slew \
        $driver_name [expr {(abs($middle_x - $driver_x) + abs($middle_y - $driver_y)) / double([$block getDefUnits])}] $count]
      continue
    }
    if {![dict exists $larger $master]} {
      error "clock pin [get_full_name $pin] at [format %.4f $slew] ns, driven by $master, which has no larger buffer"
    }
    replace_cell $driver [dict get $larger $master]
    puts [format "eco: %s at %.4f ns, its driver %s from %s to %s" [get_full_name $pin] $slew $driver_name $master [dict get $larger $master]]
    incr resized
  }
  puts "eco: $resized clock drivers resized and [llength $moves] moved for flops' clock pins over 140 ps at the typical corner"

  # clock buffers over the fanout limit
  # The tree builder hung the 16 leaf buffers of one register gate straight on its root buffer on the
  # first layout of 1.1 (clkbuf_0__12848_, all within 100 um), against the Liberty limit of 8. The
  # loads of such a buffer are split by x into groups of 8 at most, each behind a buffer of its own
  # master at the group's middle.
  set split 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "CLOCK"
        || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 0]
        incr sum_y [lindex $load 1]
      }
      set units [$block getDefUnits]
      insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [lmap load $group {lindex $load 2}] \
        -location [list [expr {$sum_x / double([llength $group]) / $units}] [expr {$sum_y / double([llength $group]) / $units}]] \
        -buffer_name eco_clock_split -net_name eco_clock_split_net
    }
    puts "eco: [$inst getName] drove [llength $loads] clock loads, now split into $groups groups"
    incr split
  }
  puts "eco: $split clock buffers over the fanout limit split"

  # nets over the slew limit on the extraction
  # The earlier rounds repair on estimated parasitics, which put two 320 um nets of the first layout
  # of 1.1 under the limit (sg13g2_o21ai_1 into 0.165 pF extracted: 2.78 ns at the slow corner
  # against 2.51), and repair_design in this session estimates them the same way. Each such net gets
  # a buffer beside its driver, which takes the whole wire. Pad pins face the board and are left out.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slow_nets [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name] && ![string match u_pad_* $pin_name]} {
      dict set slow_nets [get_full_name [get_nets -of_objects [get_pins $pin_name]]] 1
    }
  }
  foreach net_name [dict keys $slow_nets] {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    set units [$block getDefUnits]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name eco_slew -net_name eco_slew_net
    puts "eco: $net_name over the slew limit, buffered at its driver [get_full_name $driver]"
  }
  puts "eco: [dict size $slow_nets] nets over the slew limit buffered"

  # The hold buffers keep 0.1 ns of setup in this view. On release 2.0's first layout they left
  # func_slow at +0.043 ns here and -0.016 ns once routed, and the round was dropped with its hold misses.
  set setup_margin 0.1
  repair_timing -hold -hold_margin 0.02 -setup_margin $setup_margin -max_buffer_percent 2 -verbose

  # The repair can leave an endpoint that it gave up on (RSZ-0064: on the first layout with this
  # round, scan_in[0] into u_fifo.words[147]_reg/SCD at -0.161 ns in shift, behind the AFE domain's
  # clock mux, where the same path has 0.534 ns of setup in func). Such an endpoint gets delay cells
  # in front of its pin, one at a time, each the longest that the pin's setup slack leaves room for
  # at the slow corner (about 0.7, 0.4 and 0.3 ns).
  set delay_cells 0
  set scenes {func_slow func_typ func_fast shift_slow shift_typ shift_fast}
  while {$delay_cells < 24} {
    set worst {}
    foreach scene $scenes {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack -slack_max 0.0] {
        if {$worst eq {} || [$path_end slack] < [lindex $worst 1]} {
          set worst [list [$path_end pin] [$path_end slack] $scene]
        }
      }
    }
    if {$worst eq {}} {
      break
    }
    lassign $worst pin slack scene
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set ladder {sg13g2_dlygate4sd3_1 0.85 sg13g2_dlygate4sd2_1 0.55 sg13g2_dlygate4sd1_1 0.45 sg13g2_buf_2 0.25}
    set cells [dict keys $ladder]
    set cell {}
    dict for {candidate needed} $ladder {
      if {$setup eq "" || $setup >= $needed} {
        set cell $candidate
        break
      }
    }
    if {$cell eq {}} {
      puts [format "eco: %s keeps %.3f ns of hold (%s), with %.3f ns of setup for a delay cell" $name [expr {$slack * 1e9}] $scene $setup]
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] -buffer_name eco_delay -net_name eco_delay_net
    # A cell that costs setup in some scene steps down the ladder.
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set step [lsearch $cells $cell]
    while {[tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack_scene $scene max}]] < $setup_margin && $step < [llength $cells] - 1} {
      incr step
      set cell [lindex $cells $step]
      replace_cell $buffer $cell
    }
    incr delay_cells
    puts [format "eco: delay cell %d, %s, at %s (%s, %.3f ns)" $delay_cells $cell $name $scene [expr {$slack * 1e9}]]
  }
  scene_figures repaired

  # Buffers in an order in which each one's loads already exist: loads first, then their drivers
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend added $inst
    }
  }
  set lines $moves
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] ne [[$inst getMaster] getName]} {
      lappend lines [list resize_hold_cell $name [[$inst getMaster] getName]]
    }
  }
  set placed [dict create]
  while {[llength $added] > 0} {
    set waiting {}
    foreach inst $added {
      set loads {}
      set ready 1
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [[$iterm getInst] getName]
        if {[dict exists $existing $load]} {
          lappend loads [list pin [get_full_name [sta::find_pin $load/[[$iterm getMTerm] getName]]]]
        } elseif {[dict exists $placed $load]} {
          lappend loads [list buffer $load]
        } else {
          set ready 0
        }
      }
      if {$ready} {
        lassign [$inst getLocation] x y
        lappend lines [list insert_hold_buffer [$inst getName] [[$inst getMaster] getName] \
          [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] $loads]
        dict set placed [$inst getName] 1
      } else {
        lappend waiting $inst
      }
    }
    if {[llength $waiting] == [llength $added]} {
      error "hold buffers form a loop"
    }
    set added $waiting
  }
  set file [open $hold_buffers w]
  puts $file [join $lines "\n"]
  close $file
  puts "eco: [llength $lines] hold buffers written to $hold_buffers"
  exit
}

# Each buffer goes in front of its loads; a load that is an earlier buffer is found by its name.
proc insert_hold_buffer {name master x y loads} {
  set pins {}
  foreach load $loads {
    lassign $load kind object
    lappend pins [sta::find_pin [expr {$kind eq "pin" ? $object : "[dict get $::hold_names $object]/A"}]]
  }
  insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name eco_hold -net_name eco_hold_net
  dict set ::hold_names $name [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]
}

# A moved driver keeps its master, so it is taken out of the cells that legalization locks.
proc move_clock_driver {name x y} {
  [[ord::get_db_block] findInst $name] setLocation $x $y
  dict unset ::masters $name
}

proc resize_hold_cell {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

if {$mode eq "hold"} {
  read_stage_corners $input
  read_sdc flow/constraints/func.sdc
} else {
  read_stage_corners $input
  read_sdc flow/constraints/$mode.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef.$corner.spef
  }
}
set_wire_estimates
set_routing_resources
set_repair_dont_use

proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks [sta::worst_slack_scene $corner max] [sta::worst_slack_scene $corner min]
  }
  return $slacks
}
if {$mode ne "hold"} {
  corner_figures routed
  set input_slacks [worst_slacks]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$output.$mode.electrical.txt
}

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
if {$mode eq "hold"} {
  set hold_names [dict create]
  source $hold_buffers
} else {
  repair_design -slew_margin 20 -cap_margin 15
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_buffer_percent 5 -verbose
}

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
if {$mode ne "hold"} {
  extract_routed {slow fast}
  corner_figures eco
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$output.$mode.electrical_after.txt
  foreach before $input_slacks after [worst_slacks] {
    if {$after < min($before, 0.0) - 1e-12} {
      puts "eco: $mode round dropped"
      file copy -force $build/$input.odb $build/$output.odb
      file mtime $build/$output.odb [clock seconds]
      break
    }
  }
}
