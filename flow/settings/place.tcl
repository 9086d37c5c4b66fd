# Placement settings
set place_density 0.68
# Root clock gates and their enable registers start in this box at the die centre
set clock_root_box {8.0 3.0}
