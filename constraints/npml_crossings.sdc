# CLOCK CROSSINGS
# The ring and core clocks are asynchronous. Register transfers use a four-phase handshake whose address, data and
# direction are held stable while the synchronized request is high, so each crossing is bounded to one core cycle
# (the faster clock) and needs no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_clocks ring_clk] -to [get_clocks clk]
# Reason as above: ring to core handshake data, stable before the synchronized request is seen.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The core to ring direction is bounded the same way, one core cycle, for the read data and the acknowledge.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks ring_clk]
# Reason as above: core to ring handshake data, stable before the synchronized acknowledge is seen.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
