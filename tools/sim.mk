# Four-state simulation

# Run one bench test in the four-state simulator
# $(1) file list, $(2) test name, $(3) log file
run_four_state = poppy sim -f $(1) --top carvel_xbar_tb --threads 4 +test=$(2) +period_ns=6.51 > $(3) 2>&1
