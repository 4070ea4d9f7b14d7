#!/bin/bash
# Runs one target check and insists on its verdict line
# Usage: run.sh NAME SCRIPT LOG, with the check's inputs in the environment

name=$1
script=$2
log=$3
mkdir -p "$(dirname "$log")"

openroad -exit -no_init -threads 2 "$script" > "$log" 2>&1
status=$?
grep -v '^\[WARNING STA-1212\]' "$log" | grep -E "^$name " || true

# A crash or a run that ends without its verdict is a failure too.
if [ $status -ne 0 ]; then
  grep -q "^$name FAIL" "$log" || echo "$name FAIL openroad stopped with status $status, see $log"
  exit 1
fi
if ! grep -q "^$name PASS" "$log" || grep -q "^$name FAIL" "$log"; then
  echo "$name FAIL no verdict from $script, see $log"
  exit 1
fi
