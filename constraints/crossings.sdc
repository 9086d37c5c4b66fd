# Crossings between clk and hclk
# The two clocks are asynchronous. Every crossing enters a two-flop synchroniser,
# or is a word that stays still until a synchronised toggle lets it be captured,
# so only the delay is bounded. 500 ps is under one clk cycle (740.7 ps), so a
# word has settled before the first clk edge at which its toggle can be seen.
set_max_delay 500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 500 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Hold has no meaning between unrelated edges, and the synchronisers absorb the
# metastability that a short path could cause.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Reset pins
# Both resets are asynchronous at the pins and enter only reset synchronisers in
# each clock domain. The bound keeps the two domains' first stages within one clk
# cycle of each other.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
