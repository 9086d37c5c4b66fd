# Setup repair gives slack beyond its target back to area and power
set_opt_config -spend_slack 1
