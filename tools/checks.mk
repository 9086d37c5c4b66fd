# Simulator and equivalence checker for the project's own checks; see README.rst beside this file

CHECK_THREADS ?= 4

# Gate-level runs in four states, without timing
CHECK_GATES = poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
              --cache build/checks/simulator

# The two workload runs for power go side by side, so each takes half the
# threads. Flops start at random, as in sign-off's gate runs, because unknown
# values count as no toggles.
CHECK_HALF_THREADS = $(shell echo $$(( ($(CHECK_THREADS) + 1) / 2 )))
CHECK_GATES_POWER = poppy sim -nospecify --threads $(CHECK_HALF_THREADS) --build-threads $(CHECK_HALF_THREADS) \
                    --cache build/checks/simulator -initreg random:1

# RTL runs of the bench: four states, or two from a random start
CHECK_RTL = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache build/checks/simulator
CHECK_RTL_RANDOM = $(CHECK_RTL) --two-state=random:1 --two-state-module teesta_fpf

# Switching activity of the block, as SAIF, from a time in ps to the end of the run
check_activity = --activity $(1) --activity-scope teesta_fpf_tb.dut --activity-from $(2)

# Equivalence of a layout netlist with the RTL
CHECK_EQUIV = python3 tools/eqcheck/equiv.py
