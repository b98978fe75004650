# Global-route usage per gcell and layer, for flow/scripts/congestion_map.py

source [file dirname [info script]]/load.tcl

set odb $::env(CONGESTION_ODB)
if {![file exists $odb]} {
  puts "CONGESTION FAIL: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_routing_resources
global_route -allow_congestion -verbose

# usage
# The router stores per gcell the tracks of the preferred direction as capacity, and as usage its
# wires plus the tracks lost to obstructions and to the layer adjustment, as the GUI's routing
# congestion heat map shows them.
set layers {Metal2 Metal3 Metal4 Metal5}
set tech_layers [lmap name $layers {[ord::get_db_tech] findLayer $name}]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set usage {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    foreach layer $tech_layers {
      lappend usage [expr {int([$grid getCapacity $layer $i $j])}] [expr {int([$grid getUsage $layer $i $j])}]
    }
  }
}

# blockage
# A second route with every signal net retyped as supply, which the router skips, leaves the
# obstructions and the adjustment alone in the usage. The database is not written afterwards.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    $net setSigType POWER
  }
}
global_route -allow_congestion
set grid [$block getGCellGrid]

# table
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}
set table [open $build/[file rootname [file tail $odb]].congestion.txt w]
set die [$block getDieArea]
puts $table "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $table "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}
puts $table "layers $layers"
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set index 0
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set line [list gcell [um [lindex $xs $i]] [um [lindex $ys $j]] [um [lindex $xs $i+1]] [um [lindex $ys $j+1]]]
    foreach layer $tech_layers {
      lappend line {*}[lrange $usage $index $index+1] [expr {int([$grid getUsage $layer $i $j])}]
      incr index 2
    }
    puts $table [join $line]
  }
}
close $table
