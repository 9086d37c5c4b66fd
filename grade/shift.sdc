# Scan shift mode of the 1.45 GHz grade, which shifts at the same 100 MHz
source constraints/shift.sdc
