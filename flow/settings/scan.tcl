# Scan settings
# The reset synchronisers' flops stay plain, and each clock has its own chains.
set scan_exclude {*reset_stage1* *reset_stage2*}
set scan_chains {clk 16 hclk 1}
set scan_enable_port scan_en
