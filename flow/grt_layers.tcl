# Global route capacity of M6

# Over the memories M6 is the only free east-west layer, and it has no
# cell pins to reach, so it keeps a smaller reserve than the platform's
# 25% for the detailed router
set_global_routing_layer_adjustment M6 0.10
