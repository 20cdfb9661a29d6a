# Scan shift simulation

# Simulate the scan shift bench
# The netlist starts from X with the kit's cell models, without timing. $(1) file list, $(2) log file
run_scan_simulation = poppy sim -nospecify --threads 4 -f $(1) --top scan_shift_bench 2>&1 | tee $(2)
