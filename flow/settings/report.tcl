# Report settings
set report_paths 20
set supply_voltage 0.70
# Sign-off takes each SRAM at its Liberty power plus this much, in watts
set sram_extra_power 0.0015
