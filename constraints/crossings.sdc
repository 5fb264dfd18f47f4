# Crossings between the two asynchronous clocks

# Every path between core_clk and apb_clk ends in a two-flop synchronizer or
# in a queue word that is read only after its Gray pointer has been
# synchronized. Bound each such path by one functional period of the faster
# clock, so that the pointer bits and the words they qualify arrive within one
# cycle of each other. The bound is the same in shift, where the core clock is
# slowed for the tester but the crossing logic is unchanged.
set_max_delay $core_functional_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# no hold check between unrelated edges
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The same bound for the completion queue and CREDIT_ERROR.
set_max_delay $core_functional_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# no hold check between unrelated edges
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
