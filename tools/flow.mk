# Tools that run each step of the flow; see README.rst beside this file.

# Synthesis: gatesyn with the project's script
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route: laypnr runs the layout scripts under flow/
LAYOUT_RUN = laypnr -exit
