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
