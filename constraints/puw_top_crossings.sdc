# Crossings and asynchronous inputs of the top

# Ring to compute
# The compute half samples the request toggle and the ring reset through two-flop
# synchronizers, and reads the request word, which the ring half loads only with the toggle
# at an edge of its own reset stage and holds until the acknowledge returns. Each of these
# paths must land within one compute period, so that the word is settled by the time the
# toggle has crossed; hold means nothing between unrelated clocks.
set_max_delay -ignore_clock_latency 891 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Compute to ring
# The acknowledge toggle and the compute reset cross through the ring half's synchronizers,
# and the answer word, which no reset changes, is held from the toggle until the next
# request, so the same bound holds.
set_max_delay -ignore_clock_latency 891 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Asynchronous resets
# rst_n and ring_rst_n clear the reset synchronizers at once and are released through them,
# so their pins see no clock. We bound them at one compute period, and they have no hold.
set_max_delay -ignore_clock_latency 891 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
