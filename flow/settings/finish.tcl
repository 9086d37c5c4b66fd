# Finishing settings

# Plain fillers only, since decap cells added after routing can break spacing
# to wires. The placer matches each gap to its neighbours' threshold implant,
# so every flavour is offered.
set filler_cells {}
foreach tag {L R SL} { lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }

# Cells without function, left out of the final netlist
set physical_cells {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
