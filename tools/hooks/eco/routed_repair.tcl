# ECO routed repair of the layout tool

# Repair one round on extracted wires
# The tool runs a single round of its own, so that the ECO checks every round and can take it back. The
# last steps of setup repair are left out, since they may change the clock tree. Without -all_gains the
# tool takes back a round whose buffers cost more area than its gain is worth, which the ECO's limit,
# counted in instances, does not ask for; a clock change that it might make is taken back by the ECO.
# Its hold repair pads only the ends that miss the margin, as the ECO's other hold repairs do. Left to
# itself it pads every end that meets hold narrowly, thousands of them on this design, and the rerouted
# nets then cost the round more setup slack than its repair gained.
repair_routed_timing -rounds 1 -extract_args [list -ext_model_file [corner_rules slow]] \
  -setup_margin $::eco_setup_margin -hold_margin $::routed_hold_margin -route_args $::route_options \
  -repair_args {-skip_pin_swap -skip_gate_cloning -skip_last_gasp} -hold_args [options_for eco_hold_repair] \
  -all_gains
