# Power grid settings of the portrait derivative
# Straps as {layer width pitch}, each pitch holding one VDD and one VSS strap.
# The pitches come from the static drop that the report stage estimates on the
# placed design at the slow corner, with each SRAM at its Liberty power plus
# 1.5 mW, against 3% allowed on each rail. The worst spots are the rows in the
# SRAM channels, where the capture registers crowd: with M7 at 21.6 um, half
# the channels held no VDD strap and the drop reached 3.5% at one lane. M7 at
# 10.8 um puts both nets in every channel (2.7%). M8 and M9 carry power only,
# so they take the same dense pitch at no cost to routing.
# On the portrait outline the ray interpolator crowds the grid block's
# channel, whose rows end up to 5 um from the last M5 strap at 5.4 um. The
# placed estimate read 5.9% there, and 2.9% with M5 at 2.7 um.
set core_straps {
    {M5 0.120 2.70}
    {M6 0.288 10.80}
    {M7 0.544 10.80}
    {M8 1.600 10.80}
    {M9 1.600 10.80}
}
set sram_strap_width 0.120
set sram_strap_pitch 2.880
