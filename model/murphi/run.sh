#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_OUT:-$root/build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_LIMIT:-300}
memory=${MURPHI_MEMORY:-6144}
passed=0
failed=0

if ! command -v rumur > /dev/null; then
  echo "rumur is not installed (Debian package rumur)"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$out"

# CASES
# check NAME MODEL EXPECTED PATTERN [CONSTANT=VALUE ...]
# A case expected to fail passes only if the verifier reports an error whose
# text contains PATTERN. Broken variants run on one thread, which searches
# breadth first and so reports the shortest trace, the same on every run.
check() {
  local name=$1 model=$2 expected=$3 pattern=$4
  shift 4
  local source=$out/$name.m
  local log=$out/$name.log
  local verifier_threads=$threads
  local setting constant value outcome rc summary

  if [ "$expected" = fail ]; then
    verifier_threads=1
  fi

  cp "$here/$model" "$source"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : .*;" "$source"; then
      echo "$name: MISS, constant $constant not found in $model"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$source"
  done

  if ! rumur --threads "$verifier_threads" "$source" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    echo "$name: MISS, rumur failed (see $out/$name.rumur.log)"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
    echo "$name: MISS, the verifier did not compile (see $out/$name.cc.log)"
    failed=$((failed + 1))
    return
  fi

  # rumur has no memory cap of its own, so the verifier runs under ulimit -v.
  (ulimit -v $((memory * 1024)) && exec timeout "$limit" "$out/$name") > "$log" 2>&1
  rc=$?
  summary=$(grep -E "states, [0-9]+ rules fired in" "$log" | sed 's/^[[:space:]]*//')
  if [ $rc -eq 124 ]; then
    outcome="timed out after $limit s"
  elif grep -q "No error found" "$log" && [ $rc -eq 0 ]; then
    outcome=pass
  elif grep -q "error(s) found" "$log"; then
    outcome="fail: $(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed 's/^[[:space:]]*//')"
  else
    outcome="crashed with exit code $rc"
  fi

  if [ "$expected" = pass ] && [ "$outcome" = pass ]; then
    echo "$name: ok, no error found ($summary)"
    passed=$((passed + 1))
  elif [ "$expected" = fail ] && [[ "$outcome" == fail:* ]] && [[ "$outcome" == *"$pattern"* ]]; then
    echo "$name: ok, fails as it must: ${outcome#fail: } ($summary)"
    passed=$((passed + 1))
  else
    echo "$name: MISS, expected $expected, got $outcome (see $log)"
    failed=$((failed + 1))
  fi
}

# SLICE PIPELINE
check slice_order_port0 slice_pipeline.m pass "" ORDER_RUN=true WATCH_PORT=0
check slice_order_port1 slice_pipeline.m pass "" ORDER_RUN=true WATCH_PORT=1
check slice_order_port2 slice_pipeline.m pass "" ORDER_RUN=true WATCH_PORT=2
check slice_progress slice_pipeline.m pass "" ORDER_RUN=false
check slice_no_older_term slice_pipeline.m fail "staged copy finds its queue full" BROKEN=2 ORDER_RUN=true WATCH_PORT=0
check slice_room_without_staging slice_pipeline.m fail "granted without room" BROKEN=3 ORDER_RUN=false
check slice_no_tight_allowed_q slice_pipeline.m fail "granted without room" BROKEN=4 ORDER_RUN=false
check slice_no_tight_waiting slice_pipeline.m fail "granted without room" BROKEN=5 ORDER_RUN=false

# SLICE PIPELINE WITH AMPLE PORTS
# Depth 4 and the jobs {0} and {0, 2} only
ample="QUEUE_DEPTH=4 JOB_MAPS=34"
check slice_ample_order_port0 slice_pipeline.m pass "" ORDER_RUN=true WATCH_PORT=0 $ample
check slice_ample_order_port2 slice_pipeline.m pass "" ORDER_RUN=true WATCH_PORT=2 $ample
check slice_ample_progress slice_pipeline.m pass "" ORDER_RUN=false $ample
check slice_no_dependency_mask slice_pipeline.m fail "ahead of an older job" BROKEN=1 ORDER_RUN=true WATCH_PORT=0 $ample

# JOB CREDITS
check credit job_credit.m pass ""
check credit_zero_quarter_drop job_credit.m fail "add up to JOB_CREDITS" BROKEN=1
check credit_short_reset job_credit.m fail "JOB_CREDITS" BROKEN=2

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
