#!/bin/bash
# CI checks, with the flow to placement beside the simulation checks
cd "$(dirname "$0")/.."
checks=build/checks
rm -rf "$checks"
mkdir -p "$checks"

# Cores
# The flow keeps the 8 threads that a full build uses before routing, and the
# mutants take the rest. The other simulation checks take about two minutes,
# and the unit tests about three on 3 threads. They fit beside them during
# synthesis, which runs on one thread.
cores=${CHECK_CORES:-$(nproc)}
flow_cores=${FLOW_CORES:-8}
mutant_cores=$((cores > flow_cores ? cores - flow_cores : 1))

# One step of a branch
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "=== $name: $*"
  "$@"
  local status=$?
  echo "$name $(($(date +%s) - start)) $status" >> "$checks/$branch.steps"
  echo "=== $name exit $status"
  return $status
}

# Branches
model() {
  local status=0
  step model-test make model-test || status=1
  step check-cases make check-cases || status=1
  return $status
}

sign_off() {
  step "$1" signoff run signoff/qrt.toml --only "$2" -j "$3" --out "build/signoff/$1"
}

# One make call a stage, so that each stage gets its own time. All calls must
# see the same NUM_CORES, because synthesis runs again when it changes.
flow() {
  export NUM_CORES=$flow_cores
  local target placed=1 status=0
  export CHECK_STAGE=3_3_place_legal
  for target in synth floorplan global_place place_legal; do
    if [ $placed = 1 ]; then
      step $target make $target || placed=0
    else
      echo "$target - -" >> "$checks/$branch.steps"
    fi
  done
  for target in flow-check early; do
    if [ $placed = 1 ]; then
      step $target make $target || status=1
    else
      echo "$target - -" >> "$checks/$branch.steps"
    fi
  done
  [ $placed = 1 ] && [ $status = 0 ]
}

# Start the branches
# Each branch gets a process group of its own, so that an interrupted run
# can stop all of its tools.
set -m
declare -A branch_pid branch_start branch_end branch_status
begin() {
  branch=$1
  shift
  "$@" > "$checks/$branch.log" 2>&1 &
  branch_pid[$branch]=$!
  branch_start[$branch]=$(date +%s)
  echo "=== $branch started, log in $checks/$branch.log"
}

# Make passes its own signal on to this script, so a second one must not end
# the script before the branches are stopped.
stop_branches() {
  trap '' INT TERM HUP
  for name in "${!branch_pid[@]}"; do
    [ -z "${branch_status[$name]}" ] && kill -TERM -- "-${branch_pid[$name]}" 2>/dev/null
  done
  wait
  exit 1
}
trap stop_branches INT TERM HUP

run_start=$(date +%s)
begin flow flow
begin bench sign_off bench lock,design,bench 2
begin coverage sign_off coverage coverage 2
begin mutants sign_off mutants mutants "$mutant_cores"
begin fourstate step fourstate make fourstate
begin unit step unit make unit UNIT_JOBS=3
begin model model

# Exit status of each branch
while [ ${#branch_status[@]} -lt ${#branch_pid[@]} ]; do
  wait -n -p finished
  status=$?
  for name in "${!branch_pid[@]}"; do
    if [ "${branch_pid[$name]}" = "$finished" ]; then
      branch_status[$name]=$status
      branch_end[$name]=$(date +%s)
      echo "=== $name exit $status after $((branch_end[$name] - branch_start[$name])) s"
    fi
  done
done
run_time=$(($(date +%s) - run_start))

# Logs of failed branches
failures=""
for name in flow bench coverage mutants fourstate unit model; do
  if [ "${branch_status[$name]}" != 0 ]; then
    failures="$failures $name"
    echo
    echo "=== $name FAILED, last lines of $checks/$name.log"
    tail -n 60 "$checks/$name.log"
  fi
done

# Wall times
echo
printf '%-12s %-14s %8s  %s\n' branch step seconds result
for name in flow bench coverage mutants fourstate unit model; do
  while read -r step seconds status; do
    case $status in
      0) result=passed ;;
      -) result="not run" ;;
      *) result=FAILED ;;
    esac
    printf '%-12s %-14s %8s  %s\n' "$name" "$step" "$seconds" "$result"
  done < <(cat "$checks/$name.steps" 2>/dev/null)
  printf '%-12s %-14s %8s  %s\n' "$name" "(branch)" "$((branch_end[$name] - branch_start[$name]))" \
    "$([ "${branch_status[$name]}" = 0 ] && echo passed || echo FAILED)"
done
printf '%-12s %-14s %8s\n' all "" "$run_time"

echo
if [ -n "$failures" ]; then
  echo "failed:$failures"
  exit 1
fi
echo "all branches passed"
