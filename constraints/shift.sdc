# Petrolia-DFS scan shift mode

# Clocks
# Both clocks come from the tester in phase, so paths between them are timed as synchronous, hold included.
create_clock -name clk_dfs -period 50.0 [get_ports clk_dfs]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]

# Hold the synchronized resets inactive, as the tester does throughout scan
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] ports.sdc]
