# Hand-off views of the final layout: abstract, netlist, parasitics, constraints, timing models
source [file dirname [info script]]/corners.tcl

set step $::env(HANDOFF_STEP)
set handoff $build/handoff
file mkdir $handoff
set ::clock_tree_built 1

if {$step eq "views"} {
  read_stage $::env(HANDOFF_STAGE)
  write_abstract_lef -bloat_occupied_layers $handoff/otc_chip.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 bondpad_70x70} $handoff/otc_chip.v
  foreach mode {func shift} {
    write_routed_sdc $mode $handoff/otc_chip.$mode.sdc
  }
  write_routed_spef $handoff/otc_chip {slow typ fast}
  exit
}

# One corner a session: with several loaded, a model takes the slow corner's clock-to-output.
# The board driver stays out of the models, since write_timing_model would count it into every arc.
set corner $::env(HANDOFF_CORNER)
read_stage_at $::env(HANDOFF_STAGE) $corner
set source [open flow/constraints/func.sdc]
set views [open $handoff/func_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $views $line
  }
}
close $source
close $views
read_sdc $handoff/func_views.sdc
extract_routed
write_timing_model -library_name otc_chip_$corner -cell_name otc_chip $handoff/otc_chip_$corner.lib
