# Filler and decap cells go in before detailed routing, because decaps placed
# after it can break spacing to the wires around them.

filler_placement $::env(FILL_CELLS)
check_placement
