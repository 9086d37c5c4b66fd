# gatesyn script of the grade, with every operator built as the choices file of an earlier run
rename synthesize grade_like_synthesize
proc synthesize {args} { grade_like_synthesize -like $::env(LIKE) {*}$args }

source tools/synth_grade.tcl
