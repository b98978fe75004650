# Set-up common to every OpenROAD stage

source [file dirname [info script]]/kit.tcl

set build $::env(BUILD_DIR)
file mkdir $build/reports
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $threads

proc read_kit_lefs {} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
}

proc read_kit_libs {corner} {
  read_liberty [cell_lib $corner]
  read_liberty [pad_lib $corner]
  foreach lib [macro_libs $corner] {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_db $::build/$name.odb
  read_kit_libs slow
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

# Parasitics of unrouted nets, from the platform's correlation
# The platform's figures sit well under the sign-off extraction on the long nets that repair must
# see. On the first routed layout, nets over 50 fF read 1.45 times the placement estimate and 1.27
# times the global-route estimate at maximum RC, and 1.12 and 0.98 times them at minimum RC, so the
# capacitance is scaled by corner. A session with one corner takes the slow figures.
proc set_wire_estimates {} {
  source $::kit_platform/setRC.tcl
  set scales {slow {1.45 1.27} fast {1.12 1.0}}
  set layers {Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05}
  set corners {}
  foreach corner [dict keys $scales] {
    if {[sta::find_scene $corner] ne "NULL"} {
      lappend corners $corner
    }
  }
  foreach corner [expr {$corners eq {} ? {{}} : $corners}] {
    set option [expr {$corner eq {} ? {} : [list -corner $corner]}]
    lassign [dict get $scales [expr {$corner eq {} ? "slow" : $corner}]] wire layer
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $wire}] {*}$option
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $wire}] {*}$option
    dict for {name capacitance} $layers {
      set_layer_rc -layer $name -capacitance [expr {$capacitance * $layer}] {*}$option
    }
  }
}

# Cells that repair may not use
# The pads keep their drive, and the gates, keepers, spare flop flavour and diodes are placed by
# their own steps. sg13g2_buf_1 is too weak for the long nets that repair buffers: on the first
# routed layout one drove seven SRAM data pins at 2.1 ns of slew.
proc set_repair_dont_use {} {
  set_dont_use [get_lib_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_buf_1}]
}

# Routing resources as the global router will see them: Metal2 is crowded by cell pins and the
# SRAM pins, so it counts at a third, Metal3 at half.
proc set_routing_resources {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}
