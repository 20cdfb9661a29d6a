# Options of the layout tool's own

# Time placement against a virtual clock tree
dict set tool_options global_placement {-virtual_cts}

# Bound the skew of the clock trees
# Without a bound the tree builder spends skew on timing, which leaves the port registers spread apart.
dict set tool_options clock_tree_synthesis {-max_skew 0.2}

# Extract despite shorts
# A short that the router leaves is counted in its report; the timing report after it still serves.
dict set tool_options extract_parasitics {-allow_connection_faults}
