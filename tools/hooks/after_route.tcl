# Routed timing repair of the layout tool

# Repair timing on extracted wires
# Each round repairs, routes again and extracts; a round that loses slack is taken back.
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] -hold_margin $hold_margin -route_args $route_options
