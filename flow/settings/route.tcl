# Routing settings

# The router's result depends on its thread count, so it is fixed here.
set route_threads 8

# Share of each layer's tracks that global routing keeps free for the router
set layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.15 M7 0.15}

# Repair margins at global route, in ps
# A hold margin just under zero mends only the ends that miss. At zero the
# repair also pads ends that already meet, which cost 1,556 buffers here.
set route_setup_margin 0
set route_hold_margin -0.1
