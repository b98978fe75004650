# Set-up of the stages from the clock tree on: corners, routed parasitics

source [file dirname [info script]]/load.tcl

# One corner's libraries
proc read_stage_at {name corner} {
  read_db $::build/$name.odb
  read_kit_libs $corner
}

# Slow and fast libraries in one session, for repair at both corners
proc read_stage_corners {name} {
  read_db $::build/$name.odb
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [cell_lib $corner]
    read_liberty -corner $corner [pad_lib $corner]
    foreach lib [macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Parasitics of routed nets
# The kit's extraction rules give nominal RC. Maximum RC at the slow corner and minimum RC at the fast
# one lie 12% either side of it, which the SPEF's capacitance unit carries. Extraction leaves wires
# that the detailed router can no longer read (DRT-1010, non-orthogonal wire), so a session that
# routes again reads the SPEF files of an earlier session instead.
proc write_routed_spef {prefix corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal $prefix.nominal.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  file delete $nominal
  set scales {slow 1.12 typ 1 fast 0.88}
  foreach corner $corners {
    set file [open $prefix.$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scales $corner] PF"]
    close $file
  }
}

# Extracted parasitics in this session: the one corner's, or those of each corner named
proc extract_routed {{corners {}}} {
  set prefix $::build/reports/extracted_[pid]
  write_routed_spef $prefix [expr {$corners eq {} ? [list $::corner] : $corners}]
  if {$corners eq {}} {
    read_spef $prefix.$::corner.spef
    file delete $prefix.$::corner.spef
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $prefix.$corner.spef
    file delete $prefix.$corner.spef
  }
}

# Worst setup, total negative setup and worst hold slack at each corner, in ns
proc corner_figures {label} {
  foreach corner {slow fast} {
    puts [format "%s %s setup %.3f tns %.3f hold %.3f" $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
}

# Both modes at the three corners in one session, on extracted parasitics, for hold repair
# One scene per mode and corner, as sign-off times them.
proc read_stage_scenes {name spef} {
  read_db $::build/$name.odb
  set libs [dict create]
  foreach corner {slow typ fast} {
    dict set libs $corner [list [cell_lib $corner] [pad_lib $corner] {*}[lsort -unique [macro_libs $corner]]]
    foreach lib [dict get $libs $corner] {
      read_liberty $lib
    }
    read_spef -name $corner $spef.$corner.spef
  }
  foreach mode {func shift} {
    set_mode $mode
    read_sdc -mode $mode flow/constraints/$mode.sdc
  }
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $libs $corner] -spef $corner
    }
  }
}

# Worst setup and hold slack of each scene, in ns, as a list of scene, setup, hold
proc scene_figures {label} {
  set figures {}
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      set scene ${mode}_$corner
      set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
      set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
      puts [format "%s %s setup %.3f hold %.3f" $label $scene $setup $hold]
      lappend figures $scene $setup $hold
    }
  }
  return $figures
}

# Constraints that leave the flow
# The flow's SDC keeps the clocks ideal until the tree is built. The copies for the routed netlist
# propagate every clock on their own, since a timer outside the flow never sets that switch.
proc write_routed_sdc {mode path} {
  set file [open flow/constraints/$mode.sdc]
  set text [read $file]
  close $file
  set switch "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}\n"
  set index [string first $switch $text]
  if {$index < 0 || [string first $switch $text [expr {$index + 1}]] >= 0} {
    error "flow/constraints/$mode.sdc: the clock propagation switch is not there exactly once"
  }
  set end [expr {$index + [string length $switch] - 1}]
  set text [string replace $text $index $end "set_propagated_clock \[all_clocks\]\n"]
  set first [string first \n $text]
  set note "# Written by flow/scripts/corners.tcl from flow/constraints/$mode.sdc for the routed netlist, with every clock propagated"
  set file [open $path w]
  puts -nonewline $file "[string range $text 0 $first]$note\n[string range $text [expr {$first + 1}] end]"
  close $file
}
