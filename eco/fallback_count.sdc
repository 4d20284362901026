# fallback count
# the next count is computed from the count, the registered fallbacks of the knot write and the
# first-tile flag, which hold still for three cycles before every load: the fallbacks and the flag are
# taken a cycle after the knot write and the count is loaded five cycles after it, and knot writes lie a
# pass apart, which the sequencer's check holds every bench run to (sixteen cycles at least)
set_multicycle_path 3 -setup -from [get_cells {@u_sequencer.fallback_running* @u_sequencer.fallback_knots* @u_sequencer.fallback_first}] -to [get_cells {@u_sequencer.fallback_next*}]
# the same paths keep their hold check at the launching edge
set_multicycle_path 2 -hold -from [get_cells {@u_sequencer.fallback_running* @u_sequencer.fallback_knots* @u_sequencer.fallback_first}] -to [get_cells {@u_sequencer.fallback_next*}]

# holding register select
# a request's transfer registers are loaded at least one bus cycle before the request toggle, which then passes a
# two-flop synchronizer and two wait cycles before the core answers, so the address is still for more
# than three core periods when the holding register takes the count
set_max_delay -ignore_clock_latency [expr {3 * $clk_period}] -from [get_cells u_apb.xfer_*] -to [get_cells u_apb.hold_q*]

# reset pin into the holding register
# in the functional mode test_mode holds the reset bypass off, so rst_n reaches the core only through its
# synchronizer; the timer still traces the bypass multiplexer into the read answer
set_false_path -setup -from [get_ports rst_n] -to [get_cells u_apb.hold_q*]
