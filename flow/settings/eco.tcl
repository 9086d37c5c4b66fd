# ECO settings

# Parasitics from sign-off's own extraction, by corner, where it has run on
# the current layout
set signoff_parasitics build/signoff/teesta_fpf/parasitics
set signoff_corners {slow SS fast FF}

# An end fails below these slacks, in ps. Sign-off's parasitics need no
# further margin.
set eco_setup_margin 0
set eco_hold_margin 0
