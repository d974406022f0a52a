# TopMetal2 rule TM2.bR of the IHP SG13G2 design rules: min. space of TopMetal2 lines,
# if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um,
# is 5.0 um. The kit's deck checks it as a separation between TopMetal2 and its own
# wide part, which overlap, so it reports nothing even for two 10 um lines 4 um apart
# (tests/cases/drc_topmetal2_wide_space.sh). Here the space check runs on TopMetal2
# alone and keeps each pair in which one edge lies on a line wider than 5.0 um.

source($input, $top_cell)
report("TopMetal2 wide-line spacing", $report)

space = 5.0
wide_width = 5.0
run_length = 50.0

topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)

# Parts wider than wide_width: an opening by half of it removes the narrower ones
wide = topmetal2.not(inductor).sized(-0.5 * wide_width.um).sized(0.5 * wide_width.um)
wide_edges = wide.edges.data

close = topmetal2.space(space.um, projection_limits((run_length + 0.001).um, nil))
beside_wide = RBA::EdgePairs::new
close.data.each do |pair|
  on_wide = [pair.first, pair.second].any? { |edge| !(RBA::Edges::new(edge) & wide_edges).is_empty? }
  beside_wide.insert(pair) if on_wide
end

DRC::DRCLayer::new(self, beside_wide).output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than #{wide_width} um, over a run of more than #{run_length} um, is #{space} um")
