# TopMetal2 space beside wide lines, the kit's recommended rule TM2.bR as its design rules state
# it: a TopMetal2 line wider than TM2_bR_w keeps TM2_bR from any TopMetal2 that runs beside it for
# more than TM2_bR_cr (5.0 um, 5.0 um and 50.0 um in the kit's rule values, read at run time).
# The kit's deck measures that space only from a wide line to a narrower one, so two wide lines, such
# as a supply pair of straps, pass it at any space.
# usage: klayout -b -r topmetal2_space.drc -rd input=GDS -rd topcell=TOP -rd report=LYRDB -rd rules=JSON
require 'json'
rules = JSON.parse(File.read($rules))['drc_rules']
space = rules['TM2_bR'].to_f
width = rules['TM2_bR_w'].to_f
run = rules['TM2_bR_cr'].to_f
raise "no TM2.bR values in #{$rules}" if space <= 0 || width <= 0 || run <= 0

source($input, $topcell)
report("TopMetal2 space beside lines wider than #{width} um", $report)
deep
threads(($threads || 4).to_i)

topmetal2 = input(134, 0)
inductor = input(27, 0)
# the parts of TopMetal2 wider than the rule's width, inductors left out as in the kit's deck
wide = topmetal2.not(inductor).sized(-(width / 2).um).sized((width / 2).um)
# every space under the rule's value with a parallel run longer than its length, kept where one
# side is a wide line
close = topmetal2.space(space.um, projection_limits((run + 0.001).um, nil))
faults = close.polygons.interacting(wide)
puts "TopMetal2 shapes #{topmetal2.count}, wide parts #{wide.count}, close runs #{close.count}, faults #{faults.count}"
faults.output("TM2.bR", "TopMetal2 space under #{space} um beside a line wider than #{width} um, over a run of more than #{run} um")
puts "TM2.bR check complete"
