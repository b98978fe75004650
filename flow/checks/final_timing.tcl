# Final layout at one corner: the kit's Liberty, functional constraints, sign-off's extraction
source [file dirname [info script]]/../scripts/load.tcl
set_thread_count 4

proc load_final {odb corner spef} {
  foreach file [list $odb $spef] {
    if {![file readable $file]} {
      error "$file missing"
    }
  }
  read_db $odb
  read_kit_libs $corner

  set ::clock_tree_built 1
  tee -variable log -quiet {read_sdc flow/constraints/func.sdc}
  if {[regexp {ERROR|not found} $log]} {
    error "flow/constraints/func.sdc: $log"
  }
  set log {}
  if {[catch {tee -variable log -quiet [list read_spef $spef]} message] || [regexp {ERROR|WARNING} $log]} {
    error "$spef: [string trim "$message $log"]"
  }

  # The 46 signal ports join their pads by abutment, so their nets carry no wire.
  tee -variable log -quiet {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $log -> unannotated]} {
    error "no parasitic annotation report: $log"
  }
  set ports [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
  if {$unannotated > $ports} {
    error "$unannotated nets without parasitics from $spef, more than the $ports port nets"
  }
}
