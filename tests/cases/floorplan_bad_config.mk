# Settings of a flow that routes signals on the top's layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
