# Functional constraints for the threshold swap and skew ECO stages only (eco4 and eco5)
#
# The repair of a round times the nets that it changes on placement estimates, and the routed
# result then misses its target by some 15 to 30 ps. This file adds 10 ps of setup uncertainty
# on core_clk to the functional constraints (48 ps in place of 38), so that these stages repair
# to that much more slack. Their own timing reports are against these constraints too, so they
# read 10 ps worse on core_clk than sign-off; sign-off keeps the functional constraints unchanged.
source flow/oce_func.sdc
set_clock_uncertainty -setup 48 [get_clocks core_clk]
