# ============================================================================
# eco_edits.tcl
# Hand edits of the post-route ECO
# ============================================================================
# Sourced by the ECO stage with the fillers removed and before the timing
# repair, with $block the routed block. Cells that an edit adds, resizes or
# moves are counted as hand edits, and every net whose pins change is routed
# again. A line here other than a comment opens the route even where timing
# is met.
