# TopMetal2 rule TM2.bR as the kit's rule text gives it: the space beside a TopMetal2 line wider than
# 5.0 um, over a parallel run of more than 50.0 um, is at least 5.0 um. The kit's own deck measures it
# only from every line to the wide lines (a separation between two layers that share the wide shapes),
# which gave no marker for two wide lines side by side; this script adds the space between wide lines.
#
# klayout -b -r flow/checks/tm2_wide_space.drc -rd input=GDS -rd topcell=TOP -rd report=FILE.lyrdb
# prints "TM2.bR as written: N markers" as its last line once every step has run.

source($input, $topcell)
report("TM2.bR as written in the kit's rules", $report)
flat

space = 5.0
width = 5.0
run = 50.0

metal = input(134, 0)
wide = metal.sized(-(width / 2).um).sized((width / 2).um)
beside = metal.sep(wide, space.um, projection_limits((run + 0.001).um, nil))
between = wide.space(space.um, projection_limits((run + 0.001).um, nil))
found = beside + between
found.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{width} um, over a run of more than #{run} um, is #{space} um")
found.each { |pair| puts "TM2.bR marker at #{pair.bbox.center} (#{pair.first} to #{pair.second})" }
puts "TM2.bR as written: #{found.count} markers"
