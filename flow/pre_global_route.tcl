# swp_port before global routing: layer capacities
# Run e routed 41% of M2 and 35% of M3 with M5 to M7 nearly empty, and the router's first
# pass left 75,106 violations, mostly on M2 and M3. Less capacity there moves the long
# wires up: on run e's tree this took M2 demand from 670k to 405k and M3 from 805k to
# 664k, with no overflow, 2.5% more wire and 6% more vias. The placer keeps the stock
# figures (set at the floorplan), so that it does not spread cells for these.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
