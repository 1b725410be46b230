#!/bin/bash
set -u
cd "$(dirname "$0")/.."

mode=two-state
if [ "${1:-}" = "--help" ]; then
  echo "usage: tests/bench.sh [--four-state] [RUN_NAME...]   (run names as test=reset or test=random,seed=1)"
  exit 0
fi
if [ "${1:-}" = "--four-state" ]; then
  mode=four-state
  shift
fi
period_ns=0.909
out=build/tb/$mode
mkdir -p "$out/logs"

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs in design.json"
  exit 1
fi

run_name() {
  local name=""
  for word in $1; do
    case $word in
      +verilator+*) ;;
      *) name="$name,${word#+}" ;;
    esac
  done
  echo "${name#,}"
}

# BUILD
if [ $mode = two-state ]; then
  echo "building in $out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -f tb/files.f --top-module mcr_tb -Mdir "$out/obj" -o mcr_tb -j 4 > "$out/logs/build.log" 2>&1; then
    grep -A4 '%Error' "$out/logs/build.log" | head -40
    echo "BUILD FAILED, see $out/logs/build.log"
    exit 1
  fi
fi

# RUNS
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(run_name "$plusargs")
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  if [ $mode = two-state ]; then
    timeout 300 "$out/obj/mcr_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  else
    make -s -f tools/sim.mk four-state-run PLUSARGS="$plusargs +period_ns=$period_ns" LOG="$log" \
      FOUR_STATE_DIR="$out" > /dev/null 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | cut -d' ' -f2- | paste -sd' ')
  if [ "$last" = "BENCH PASS" ]; then
    printf 'PASS  %-34s %6.2f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    first=$(grep -m1 -E 'MISMATCH|%Error|ERROR' "$log" | cut -c1-160)
    printf 'FAIL  %-34s %6.2f s  %s\n' "$name" "$seconds" "$first"
  fi
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"

if [ $failed -ne 0 ]; then
  echo "$failed runs failed, logs in $out/logs"
  exit 1
fi
