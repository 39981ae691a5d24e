# Fill before detailed routing

# Decap cells carry M1 metal, so they go in before the router, which then
# keeps its wires clear of them
filler_placement $::env(FILL_CELLS)
check_placement
