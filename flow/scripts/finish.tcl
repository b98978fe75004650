# Final views of the routed design: database, netlist, DEF and constraints, before streaming
source [file dirname [info script]]/corners.tcl

read_stage 6_3_eco
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc

# The netlist leaves out fill and the bond pads, which have no function and no model.
write_stage 6_final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 bondpad_70x70} $build/6_final.v
write_def $build/6_final.def
foreach mode {func shift} {
  write_routed_sdc $mode $build/6_final.$mode.sdc
}
