# Spacing of M1, M2 and M3 at every edge length: an own deck of the project.
#
# On these layers the kit's rules ask at least 18 nm between any two edges:
# 18 nm where both edges are longer than 36 nm (rule S.1), and 25 to 31 nm
# where one edge or both are shorter (S.2 to S.5). Each rule here measures
# that 18 nm floor for every pair of edges, whatever their lengths, between
# two polygons or inside one, corners included: so a wire's end or a via's
# pad short of 18 nm from a long edge is a marker.
#
# Sign-off runs it on the whole GDS of a level, beside the kit's deck on its
# windows, with the input, the report and one thread as it gives them (the
# cluster took 6.5 minutes). make drc-short-edges runs it on the whole GDS in
# tiles, with the variables threads and tile_um set.
source($input, $top_cell)
report("M1 to M3 spacing at every edge length", $report)
if $threads
  threads($threads.to_i)
end
if $tile_um
  tiles($tile_um.to_f.um)
  tile_borders(0.1.um)
end

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  input(number, 0).space(18.nm).output("#{name}.S.1",
    "#{name}.S.1 at any edge length: two #{name} edges closer than 18 nm")
end
