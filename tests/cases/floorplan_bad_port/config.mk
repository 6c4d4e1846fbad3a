export DESIGN_NAME = channel_port
export PLATFORM = asap7
export DIE_AREA = 0 0 52.434 64.80
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
