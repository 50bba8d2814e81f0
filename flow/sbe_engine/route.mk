# routing
# Signals end on M7. M8 and M9 carry the supply mesh only.
export MAX_ROUTING_LAYER = M7
