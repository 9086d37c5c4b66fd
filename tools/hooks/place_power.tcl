# Placement prices the power of random inputs beside area and time
set_power_test -vectorless
set_opt_config -area_per_power 1
