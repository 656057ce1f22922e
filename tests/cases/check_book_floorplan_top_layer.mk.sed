# expect: MAX_ROUTING_LAYER is M8, not M7
s/^export MAX_ROUTING_LAYER = M7$/export MAX_ROUTING_LAYER = M8/
