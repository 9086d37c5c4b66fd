# gatesyn script of the 1.45 GHz grade: the released script at high effort
# The grade's constraints source the project's shared constraint files, and
# high effort builds each operator twice and keeps the faster, which the
# lane's arithmetic needs at 689.6 ps.
rename read_sdc released_read_sdc
proc read_sdc {args} { released_read_sdc -read_dir [pwd] {*}$args }

rename synthesize released_synthesize
proc synthesize {args} { released_synthesize -effort high {*}$args }

source tools/synth.tcl
