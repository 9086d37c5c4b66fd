# Routing settings

# The router's result depends on its thread count, so it is fixed here.
set route_threads 8

# Share of each layer's tracks that global routing keeps free for the router
set layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.15 M7 0.15}

# Repair margins at global route, in ps
# With any hold margin from zero up, the repair also pads ends that already
# meet. On the design that took 1,650 buffers and left 8 ps at FF after
# extraction. A margin just under zero added 46 and left -2.6 ps.
set route_setup_margin 0
set route_hold_margin 3
