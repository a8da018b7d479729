# global routing of the placed top, for its overflow and congestion map
read_db $::env(TOP_ODB)

# the platform's layer adjustment, on the top's signal layers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(TOP_CONGESTION) -verbose
