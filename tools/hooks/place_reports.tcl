# Placement reports of the layout tool

# List the failing registers by cause
report_failing_paths -format tsv -file $report_folder/failing_registers.tsv
