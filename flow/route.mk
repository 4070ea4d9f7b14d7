# Routing settings

# Signals route on M2 to M7 over the M1 pins, and M8 and M9 carry only power
# (platform defaults MIN_ROUTING_LAYER = M2, MAX_ROUTING_LAYER = M7).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair after global routing aims 30% under the 200 ps slew limit, which is
# the 140 ps that B0 sets on data nets.
export SLEW_MARGIN = 30
export CAP_MARGIN = 10

include $(QRT_FLOW)/detail_route.mk
