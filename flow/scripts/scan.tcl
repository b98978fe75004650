# Scan: flops become scan flops before the grid, chains are stitched by location after global placement
source [file dirname [info script]]/load.tcl

set step $::env(SCAN_STEP)
set chains 4
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc pad_net {block pad pin} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    error "no pad $pad"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${pad}_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net that a tie cell drives loses the tie, which is removed.
proc untie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  foreach other [$net getITerms] {
    set cell [[$other getInst] getMaster]
    if {[string match sg13g2_tie* [$cell getName]] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$other getInst]
      odb::dbNet_destroy $net
      return
    }
  }
}

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block [master $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

if {$step eq "replace"} {
  read_stage 2_2_macros
  set block [ord::get_db_block]

  # On this kit the swap must come before the power grid is built. A scan flop has two pins more,
  # so each flop is rebuilt under its own name on the scan master with its nets.
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $name]} {
      continue
    }
    set scan_master [master [dict get $scan_masters $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  write_stage 2_3_scan
  exit
}

read_stage 3_1_gplace
read_sdc flow/constraints/func.sdc
set block [ord::get_db_block]

# clock domains
# In the functional mode each flop sees the one clock of its domain: clk, afe_clk or spi_sck.
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    error "flop [$inst getName] sees the clocks {$clocks}"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [lindex $clocks 0] $x $y]
}
set domain [dict create]
foreach flop $flops {
  dict set domain [lindex $flop 0] [lindex $flop 1]
}

# first stages
# A flop fed straight from a pad, a tie or another domain's flop is a synchronizer's first stage
# or a capture register, and no chain may end on it.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set cell [[$driver getMaster] getName]
    if {[[$driver getMaster] isPad] || [string match sg13g2_tie* $cell]} {
      return 1
    }
    if {[dict exists $::domain $driver] && [dict get $::domain $driver] ne [dict get $::domain $inst]} {
      return 1
    }
  }
  return 0
}

# chain order
# Flops of one domain stay together: AFE, then core, then SPI. Each domain is walked in
# 100 um bands from south to north, west to east and back, and the walk is cut in four.
set band [expr {100 * [$block getDefUnits]}]
set order {}
foreach clock {afe_clk clk spi_sck} {
  set members [lmap flop $flops {expr {[lindex $flop 1] eq $clock ? $flop : [continue]}}]
  set keyed {}
  foreach flop $members {
    lassign $flop inst clock x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
}
set total [llength $order]
if {$total < $chains} {
  error "only $total scan flops"
}

set parts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend parts [lrange $order [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
}

# chain heads
# In the functional mode a chain's head is a port register of scan_in's clock, and sign-off holds
# every port register of clk within 0.5 ns of the mean clock arrival over all of clk's registers
# (2.942 ns at the slow corner on a flow of 668ce97, where the gated trees end). A head behind a
# gate could land anywhere from 2.0 to 3.75 ns, so a chain that starts in the clk domain starts on
# the ungated flop nearest its scan_in pad: the ungated tree is early (1.73 ns at irq_reg on that
# flow), and the tree stage delays each port register's clock pin onto the mean. The root gates'
# enable flops are left out: they stay on the root's own leaf.
set clk_net [pad_net $block u_pad_clk p2c]
set ungated {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[lindex $flop 1] eq "clk" && [[$inst findITerm CLK] getNet] eq $clk_net
      && ![string match u_cg_* [$inst getName]] && ![first_stage $inst]} {
    lappend ungated $inst
  }
}
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[dict get $domain [lindex $parts $chain 0]] ne "clk"} {
    lappend heads {}
    continue
  }
  set pad [[$block findInst u_pad_scan_in_$chain] getBBox]
  set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
  set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set nearest {}
  foreach inst $ungated {
    lassign [$inst getLocation] x y
    lappend nearest [list [expr {abs($x - $pad_x) + abs($y - $pad_y)}] $inst]
  }
  if {$nearest eq {}} {
    error "no ungated flop left to head chain $chain"
  }
  set head [lindex [lsort -integer -index 0 $nearest] 0 1]
  set ungated [lsearch -all -inline -not -exact $ungated $head]
  lappend heads $head
}

# The walk is cut again without the heads, so that every chain keeps its length.
foreach head $heads {
  if {$head ne {}} {
    set order [lsearch -all -inline -not -exact $order $head]
  }
}
set parts {}
set next 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [lindex $heads $chain]
  set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains - ($head ne {})}]
  set part [lrange $order $next [expr {$next + $length - 1}]]
  lappend parts [expr {$head eq {} ? $part : [linsert $part 0 $head]}]
  incr next $length
}

set scan_en [pad_net $block u_pad_scan_en p2c]
set lockups 0
set report [open $build/reports/scan.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $parts $chain]

  # The end moves back past any first stage.
  set end [expr {[llength $members] - 1}]
  while {[first_stage [lindex $members $end]]} {
    incr end -1
  }
  set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

  set previous [pad_net $block u_pad_scan_in_$chain p2c]
  set previous_inst ""
  set chain_lockups 0
  foreach inst $members {
    if {$previous_inst ne "" && [dict get $domain $previous_inst] ne [dict get $domain $inst]} {
      # lockup latch, open while the launching clock is low, so the shift holds half a cycle
      lassign [$previous_inst getLocation] x y
      set latch [new_cell $block sg13g2_dllrq_1 "scan_lockup_${chain}_$chain_lockups" $x $y]
      set tie [new_cell $block sg13g2_tiehi "scan_lockup_tie_${chain}_$chain_lockups" $x $y]
      set high [odb::dbNet_create $block "scan_lockup_high_${chain}_$chain_lockups"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_q_${chain}_$chain_lockups"]
      [$latch findITerm Q] connect $previous
      incr chain_lockups
    }
    set scan_data [$inst findITerm SCD]
    untie $scan_data
    $scan_data connect $previous
    set scan_enable [$inst findITerm SCE]
    untie $scan_enable
    $scan_enable connect $scan_en
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[$inst getName]"]
    }
    set previous [$q getNet]
    set previous_inst $inst
  }

  # scan_out is the chain end gated by scan_en, so it rests low in functional use.
  set pad [$block findInst u_pad_scan_out_$chain]
  set pad_pin [$pad findITerm c2p]
  untie $pad_pin
  lassign [$previous_inst getLocation] x y
  set gate [new_cell $block sg13g2_and2_1 "scan_out_gate_$chain" $x $y]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  set out [odb::dbNet_create $block "scan_out_$chain"]
  [$gate findITerm X] connect $out
  $pad_pin connect $out

  incr lockups $chain_lockups
  puts $report [format "chain %d flops %d lockups %d first %s last %s" $chain [llength $members] $chain_lockups \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# clock gates from synthesis
# The register gates that synthesis inferred have their test enables tied low; in shift they must
# open with scan_en. A gate whose test enable synthesis left on a signal keeps it: the unit gates
# are on scan_en already, and the clock muxes' test gates stay on test_mode, so that their test
# clocks run in every test mode and never in func (specification, Clocks, resets and modes).
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq "sg13g2_tielo" && [[$other getMTerm] getName] eq "L_LO"} {
      return 1
    }
  }
  return 0
}
set gates 0
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set sce [$inst findITerm SCE]
    if {[$sce getNet] eq $scan_en} {
      continue
    }
    if {[tied_low $sce]} {
      untie $sce
      $sce connect $scan_en
      incr gates
    } else {
      lappend kept "[$inst getName]:[[$sce getNet] getName]"
    }
  }
}
puts $report "clock_gates_joined $gates"
puts $report "clock_gates_kept [llength $kept] [join [lsort $kept] { }]"
puts $report "lockups $lockups"
close $report

global_connect
write_stage 3_2_stitch
