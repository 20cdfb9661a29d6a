# Four-state simulation

# Run one bench test in the four-state simulator
# $(1) file list, $(2) test name, $(3) log file
run_four_state = poppy sim -f $(1) --top carvel_xbar_tb --threads 4 +test=$(2) +period_ns=6.51 > $(3) 2>&1

# Run one unit bench in the four-state simulator at 1 ns / 1 ps, stopped after five minutes
# $(1) file list, $(2) top module, $(3) log file
run_unit_bench = timeout 300 poppy sim --timescale 1ns/1ps -f $(1) --top $(2) > $(3) 2>&1
