# Static drop of each rail at the backprojection phase's power, fed from the supply pads alone
source [file dirname [info script]]/power_setup.tcl
source [file dirname [info script]]/supply_trace.tcl

set out $::env(IR_OUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set supply 1.2

# feed points, as {net layer x y}
set feeds {}
set file [open $::env(IR_FEEDS)]
foreach line [split [string trim [read $file]] "\n"] {
  lappend feeds $line
}
close $file

# As in the power report, the spi_sck clock is dropped, so that its pad and repeaters up to the
# clock mux take the simulation's toggles rather than the clock's 20 MHz.
delete_clock [get_clocks spi_sck]

# power of the window, as the power report counts it
read_window_activity $::env(IR_SAIF)
set groups [group_power]
set file [open $out/power.tsv w]
puts $file "annotated_pct\tstd_mw\tsram_mw\tpad_mw"
puts $file [join [list [dict get $groups annotated_pct] {*}[lmap key {std sram pad} {format %.5f [dict get $groups $key]}]] "\t"]
close $file

# Pads' own current is left out of the drop: with no activity on their pins, only their leakage stays.
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]] -density 0 -duty 0
set solved [group_power]
set file [open $out/power_solved.tsv w]
puts $file "std_mw\tsram_mw\tpad_mw"
puts $file [join [lmap key {std sram pad} {format %.5f [dict get $solved $key]}] "\t"]
close $file

# pads to the ring
trace_supply_pads $out/supply_trace.tsv $feeds

# The drop uses the kit's sheet and cut resistances from the technology LEF. The flow's wire
# estimate has written its own into the database, so we zero the estimate, which sends the
# solver to the database's figures, and put the LEF's back there.
set lef [open [lindex [kit_lefs] 0]]
set kit_resistance [dict create]
set section ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set section $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $section} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set kit_resistance $section $value
  }
}
close $lef
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  switch [$layer getType] {
    ROUTING { set_layer_rc -layer $name -resistance 0 -capacitance 0 }
    CUT { set_layer_rc -via $name -resistance 0 }
    default { continue }
  }
  if {![dict exists $kit_resistance $name]} {
    error "the technology LEF gives no resistance for $name"
  }
  $layer setResistance [dict get $kit_resistance $name]
  puts "resistance $name [$layer getResistance]"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# A solve writes its report and instance voltages; one that stops leaves its message instead.
proc solve {name net points} {
  set vsrc $::out/$name.vsrc
  set file [open $vsrc w]
  foreach point $points {
    lassign $point x y
    puts $file [format "%.3f,%.3f,10.0,%s" $x $y [expr {$net eq "VDD" ? $::supply : 0.0}]]
  }
  close $file
  set status [catch {tee -variable log -quiet [list analyze_power_grid -net $net -vsrc $vsrc \
    -voltage_file $::out/$name.voltage.csv -error_file $::out/$name.errors.rpt]} message]
  set file [open $::out/$name.log w]
  puts $file [expr {[info exists log] ? $log : ""}]
  if {$status} {
    puts $file "SOLVE STOPPED: $message"
  }
  close $file
}

# each rail from all its pads
foreach net {VDD VSS} {
  set points {}
  foreach feed $feeds {
    lassign $feed feed_net layer x y
    if {$feed_net eq $net} {
      lappend points [list $x $y]
    }
  }
  solve all_$net $net $points
}

# each pad alone
set file [open $out/supply_trace.tsv]
foreach line [lrange [split [string trim [read $file]] "\n"] 1 end] {
  lassign [split $line "\t"] pad net - - - - x y
  if {$x ne "-"} {
    solve pad_$pad $net [list [list $x $y]]
  }
}
close $file

# outlines for the maps
set file [open $out/outlines.tsv w]
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $file [join [list $kind $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]] "\t"]
}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK" || [string match PAD* $type]} {
    set box [$inst getBBox]
    puts $file [join [list [string tolower [lindex [split $type _] 0]] [$inst getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]] "\t"]
  }
}
close $file
puts "parasitics: $parasitics"
