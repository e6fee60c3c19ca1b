# Functional constraints for the repair of the last ECO round only (stage eco3)
#
# The repair of a round times the nets that it changes on placement estimates, and the routed
# result then misses its target: in the first round by 30.3 ps (+5.2 ps repaired, -25.1 ps routed)
# and in the second by 16.5 ps (+5.9 ps repaired, -10.6 ps routed). This file adds 10 ps of setup
# uncertainty on core_clk to the functional constraints (48 ps in place of 38), so that the last
# round repairs to that much more slack. The round's own timing report is against these
# constraints too, so it reads 10 ps worse on core_clk than sign-off; sign-off keeps the
# functional constraints unchanged.
source flow/oce_func.sdc
set_clock_uncertainty -setup 48 [get_clocks core_clk]
