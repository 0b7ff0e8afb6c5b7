# Minimum metal spacing between every two edges, short edges included.
#
# The ASAP7 design rule manual's M1.S.1, M2.S.1 and M3.S.1 set 18 nm between any two edges of
# the layer; its rules for short edges (S.2 to S.5) only ask for more. The flow's KLayout deck
# drops a gap under 18 nm wherever the gap touches an edge of 36 nm or less, which is every line
# end and via landing of an 18 nm wire, so this deck measures the same 18 nm with no edge left
# out, on the layout as drawn: euclidean, between shapes and within one (notches).
#
# Run by the sign-off as an own deck, and on its own over the whole die:
#   klayout -b -r signoff/decks/edge_spacing.drc -rd input=GDS -rd top_cell=TOP \
#     -rd report=OUT.lyrdb [-rd threads=N]
# Each rule writes its markers to a category of its own name, also when it finds none.

source($input, $top_cell)
report("metal spacing at every edge", $report)
deep
threads(($threads || "4").to_i)

# Layer numbers of the platform's layer map (M1 19/0, M2 20/0, M3 30/0).
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  metal = input(number, 0)
  metal.space(18.nm, euclidian).output("#{name}.S.1",
    "#{name}.S.1 at every edge: two #{name} edges closer than 18 nm, short edges included")
end
