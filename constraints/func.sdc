# Petrolia-DFS functional mode

# Clocks
# The flow sets CLK_DFS_PERIOD to 12.5 to repair toward the ECO revision.
set clk_dfs_period 13.0208
if {[info exists ::env(CLK_DFS_PERIOD)]} { set clk_dfs_period $::env(CLK_DFS_PERIOD) }
create_clock -name clk_dfs -period $clk_dfs_period [get_ports clk_dfs]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]

# Hold the test controls low, as in operation, so that the synchronized resets are timed as used
set_case_analysis 0 [get_ports scan_mode]
# Hold the scan enable low, since it switches only in test. The flow releases it to repair shift hold.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# Scan ports
# With scan_en held low no flop selects its scan input, and scan_out carries no data. Bound both to one
# clk_reg period so that the first and last flop of each chain stay constrained, and drop their hold checks.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
