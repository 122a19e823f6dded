#!/bin/bash
# Four-state reset check

set -u

# Take the RTL from the arguments, or the design's file list
if [ $# -gt 0 ]; then
  rtl_files=("$@")
else
  read -r -a rtl_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
fi

# Find the simulator, which the make include exports
if [ -z "${SIM:-}" ]; then
  echo "four-state: SIM is not set; run this through make"
  echo "four-state: FAIL"
  exit 1
fi

# Take the top and the SRAM models of the part, the 1.0 ones by default
top=${FOUR_STATE_TOP:-alofi_tie}
read -r -a models <<< "${FOUR_STATE_MODELS:-tests/models/fakeram_256x64.v}"
models+=("${FOUR_STATE_ICG:-tests/models/icg_asap7.v}")

bench=${FOUR_STATE_TB:-tests/four_state_tb.sv}
for file in "${rtl_files[@]}" "$bench" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "four-state: missing $file"
    echo "four-state: FAIL"
    exit 1
  fi
done

work=${FOUR_STATE_DIR:-build/four_state}
mkdir -p "$work"
log=$work/simulation.log
echo "four-state: ${#rtl_files[@]} RTL files of $top, log in $log"
printf '`define ALOFI_TOP %s\n`define ALOFI_CHANNELS %s\n' "$top" "${FOUR_STATE_CHANNELS:-4}" > "$work/top.sv"

# Simulate and echo the harness's progress
$SIM "${rtl_files[@]}" "${models[@]}" "$work/top.sv" "$bench" \
  > "$log" 2>&1 &
simulation=$!
tail -n +1 -f --pid=$simulation "$log" | grep --line-buffered '^four-state:' | grep -v -E '^four-state: (PASS|FAIL)$'
wait $simulation
status=$?

# Pass only on the harness's own verdict and a clean exit
if [ $status -ne 0 ]; then
  echo "four-state: the simulation ended with status $status, see $log"
  echo "four-state: FAIL"
  exit 1
fi
verdict=$(grep -E '^four-state: (PASS|FAIL)$' "$log" | tail -n 1)
if [ "$verdict" != "four-state: PASS" ]; then
  [ -z "$verdict" ] && echo "four-state: the harness gave no verdict, see $log"
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: PASS"
