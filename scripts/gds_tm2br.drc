# TopMetal2 wide-line spacing on a GDS (the kit's rule TM2.bR): a TopMetal2
# line wider than 5 um must stand 5 um from any other TopMetal2 line that
# runs beside it for more than 50 um. Sign-off's DRC does not run this
# recommended rule. The kit's own form of it (a separation check between the
# layer and its wide part) finds nothing under KLayout 0.30.8, even on two
# 12 um lines 2 um apart, so this reads it as a space check with projection,
# kept where one of the two edges belongs to a line wider than 5 um.
#   klayout -b -r scripts/gds_tm2br.drc -rd input=GDS -rd topcell=CELL
# Prints "TM2.bR PASS ..." or "TM2.bR FAIL ..." with each marker, and exits
# non-zero on a marker or on an empty TopMetal2 layer.
source($input, $topcell)
deep
tm2 = input(134, 0)
if tm2.count == 0
  raise "TM2.bR FAIL: no TopMetal2 shape in #{$topcell}"
end
wide = tm2.sized(-2.5.um).sized(2.5.um)
pairs = tm2.space(5.um, projection, projection_limits(50.001.um, nil))
markers = pairs.polygons(0.005.um).interacting(wide)
markers.each do |marker|
  box = marker.bbox
  puts format("  marker at (%.2f, %.2f), %.2f x %.2f um", box.center.x, box.center.y, box.width, box.height)
end
if markers.count > 0
  raise "TM2.bR FAIL: #{markers.count} markers in #{$topcell}"
end
puts "TM2.bR PASS: 0 markers in #{$topcell} (#{tm2.count} TopMetal2 shapes, #{wide.count} wider than 5 um)"
