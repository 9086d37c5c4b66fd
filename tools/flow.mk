# Tools that run each step of the flow; see README.rst beside this file.

# Synthesis: gatesyn with the project's script
SYNTH_RUN = gatesyn tools/synth.tcl

# Synthesis of the 1.45 GHz grade: the same script at high effort
GRADE_SYNTH_RUN = gatesyn tools/synth_grade.tcl

# Place and route: laypnr runs the layout scripts under flow/
LAYOUT_RUN = laypnr -exit

# Hooks: the steps of the layout scripts that take laypnr's own commands
export LAYOUT_HOOKS = $(CURDIR)/tools/hooks
