# Advance bound out of reach

# Ask for twice the planned SRAM clock advance
set advance_bounds {2.0 2.5}
