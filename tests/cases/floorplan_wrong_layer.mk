# Partition settings with the routing layer one above the specification's M6
export MAX_ROUTING_LAYER = M7
