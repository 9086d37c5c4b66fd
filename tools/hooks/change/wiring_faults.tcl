# Opens and shorts of the wiring, counted by the layout tool's own check
set wiring_faults [check_wiring -verbose]
