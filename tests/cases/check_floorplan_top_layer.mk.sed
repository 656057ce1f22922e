# expect: MAX_ROUTING_LAYER is M7, not M6
s/^export MAX_ROUTING_LAYER = M6$/export MAX_ROUTING_LAYER = M7/
