#!/bin/sh
# usage: figures.sh FLOW HANDOFF CHECKOUT PREVIOUS_PIN_ORDER|- OUTPUT_PREFIX [RUN_LOG]
here=$(dirname "$(readlink -f "$0")")
flow=$1 handoff=$2 checkout=$3 previous=$4 output=$5 run_log=$6
openroad -python -no_init -exit -threads 1 "$here/integration_figures.py" "$flow" "$handoff" "$checkout" "$previous" "$output.json" \
  ${run_log:+"$run_log"} > "$output.txt" 2>&1
database=$?
python3 "$here/gds_figures.py" "$handoff/rebinner.gds" "$output.json" >> "$output.txt" 2>&1
gds=$?
grep -v '^swig/python' "$output.txt"
test $database -eq 0 -a $gds -eq 0
