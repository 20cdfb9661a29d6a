# ECO closing price of the layout tool

# Price speed as for a near miss
# The tool's own scale gives 1% of the period up to 81% of cell area where a clock is narrowly missed. The
# ECO's limit counts instances, not area, so the closing rounds take that price.
set_opt_config -area_per_period 81
