# Decap before detailed routing

# Fill every free row site with decap, and gaps too narrow for one with plain
# fill cells. The router then keeps clear of the decap's Metal1, where decap
# placed after routing would break the Metal1 spacing rule (M1.b).
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose
