# Global routing capacity by layer
#
# In r06 the first detailed-routing pass left 35,316 violations, 19,223 of them on M2 (end-of-line keep-out,
# rechecks and shorts at the cells' pins), with 41% of M2's capacity in demand at global routing against 3% on
# M7. Taking half of M2 and a third of M3 out of the global router's capacity moves through-routes up to M4 to
# M7, and leaves M2 to the pins. Set here, before global routing only, so that placement's routability model
# keeps the platform's uniform adjustment.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
