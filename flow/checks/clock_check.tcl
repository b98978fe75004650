# Insertion delay and skew of each clock on the final layout, one corner a session
source [file dirname [info script]]/final_timing.tcl

set corner $::env(CHECK_CORNER)

# Bounds of the specification (section Clock tree bounds), in ns: for clk the latest sink after
# the earliest root gate, for the port clocks the latest sink.
set bounds {
  slow {clk 6.5 afe_clk 2.55 spi_sck 20.0}
  typ  {clk 6.5 afe_clk 2.31 spi_sck 20.0}
  fast {clk 6.5 afe_clk 2.18 spi_sck 20.0}
}

# Late arrival of the rising pad edge, from the clock's port
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 100} {
      error "clock arrival '$arrival' at [get_full_name $pin]"
    }
    lappend values $arrival
  }
  return [lsort -real $values]
}

if {[catch {
  load_final $::env(CHECK_ODB) $corner $::env(CHECK_SPEF)

  # all_registers -clock follows the clock muxes without their select, so each sink goes by the
  # clock that reaches it in this mode.
  set sinks {clk {} afe_clk {} spi_sck {}}
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1 || ![dict exists $sinks $clocks]} {
      error "[get_full_name $pin] is clocked by '$clocks'"
    }
    dict lappend sinks $clocks $pin
  }

  set figures {}
  set failed {}
  foreach clock {clk afe_clk spi_sck} {
    set times [arrivals [dict get $sinks $clock]]
    if {$times eq {}} {
      error "$clock reaches no register"
    }
    set first [lindex $times 0]
    set last [lindex $times end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set figure [format "%s %d sinks, insertion %.3f/%.3f/%.3f, skew %.3f" $clock [llength $times] $first $mean $last [expr {$last - $first}]]

    # The root gates take clk ahead of every tree buffer, and their enables are registered on the tree.
    set judged $last
    if {$clock eq "clk"} {
      set gates [get_pins u_cg_*.u_gate/CLK]
      if {[llength $gates] != 9} {
        error "[llength $gates] root clock gates, not 9"
      }
      set root [lindex [arrivals $gates] 0]
      set judged [expr {$last - $root}]
      append figure [format ", root gates %.3f, spread %.3f" $root $judged]
    }

    set bound [dict get $bounds $corner $clock]
    append figure [format " (bound %g)" $bound]
    if {$judged > $bound} {
      lappend failed $clock
    }
    lappend figures $figure
  }
} message]} {
  puts "FAIL clock check $corner: $message"
  exit 1
}

set verdict [expr {$failed eq {} ? "PASS clock check $corner" : "FAIL clock check $corner, [join $failed { and }] over bound"}]
puts "$verdict, ns: [join $figures {; }]"
exit [expr {$failed ne {}}]
