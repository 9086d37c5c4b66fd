# gatesyn script of the 1.45 GHz grade that also records how each operator was built
# The netlist is the grade's, byte for byte. The choices let a later
# synthesis of changed RTL build its operators the same way.
rename report_results grade_report_results
proc report_results {args} {
    report_choices > $::env(SYNTH_DIR)/choices.txt
    grade_report_results {*}$args
}

source tools/synth_grade.tcl
