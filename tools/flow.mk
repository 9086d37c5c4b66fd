# Tools that run each step of the flow; see README.rst beside this file.

# Synthesis: gatesyn with the project's script
SYNTH_RUN = gatesyn tools/synth.tcl

# Synthesis of the 1.45 GHz grade: the same script at high effort
GRADE_SYNTH_RUN = gatesyn tools/synth_grade.tcl

# The grade's synthesis recording its operator choices, and a synthesis that
# builds every operator as those choices say (the 1.5 proof's bridge)
CHOICES_SYNTH_RUN = gatesyn tools/synth_choices.tcl
LIKE_SYNTH_RUN = gatesyn tools/synth_like.tcl

# Place and route: laypnr runs the layout scripts under flow/
LAYOUT_RUN = laypnr -exit

# Hooks: the steps of the layout scripts that take laypnr's own commands
export LAYOUT_HOOKS = $(CURDIR)/tools/hooks
