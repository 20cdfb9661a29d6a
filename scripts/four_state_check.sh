#!/usr/bin/env bash
# Four-state reset check

# Arguments: RTL folder, build folder, then the make command that runs one test
set -u
rtl_folder=$1
build_folder=$2
mkdir -p "$build_folder"
python3 scripts/bench_file_list.py design.json "$rtl_folder" "$build_folder/files.f" || exit 1

# Run the reset tests from an unknown start
failed=0
for test in zero_load reset_core reset_axi; do
  echo "four_state: running $test from $rtl_folder"
  if ! make --no-print-directory four-state-run FOUR_STATE_LIST="$build_folder/files.f" FOUR_STATE_TEST=$test FOUR_STATE_LOG="$build_folder/$test.log"; then
    echo "four_state: $test FAILED, last lines:"
    tail -5 "$build_folder/$test.log"
    failed=$((failed + 1))
    continue
  fi
  if ! grep -q "^BENCH PASS" "$build_folder/$test.log" || grep -q "BENCH FAIL" "$build_folder/$test.log"; then
    echo "four_state: $test FAILED, no clean BENCH PASS"
    failed=$((failed + 1))
    continue
  fi
  echo "four_state: $test passed"
done
echo "four_state: $((3 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
