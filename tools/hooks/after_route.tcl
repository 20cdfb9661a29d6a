# Routed timing repair of the layout tool

# Repair timing on extracted wires
# Each round repairs, routes again and extracts with the slow corner's capacitance; a round that loses
# slack is taken back.
repair_routed_timing -extract_args [list -ext_model_file [corner_rules slow]] -setup_margin $routed_setup_margin \
  -hold_margin $routed_hold_margin -route_args $route_options
