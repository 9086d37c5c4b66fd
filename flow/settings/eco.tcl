# ECO settings

# An end fails below these slacks, in ps, on the finishing stage's own
# extraction. Where every end meets them the routed database goes through.
set eco_setup_margin 0
set eco_hold_margin 0
