#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

status=0
for lanes in 2 3; do
  dir=build/tb/lanes_$lanes
  mkdir -p "$dir"

  # package copy with the lane count changed
  sed -E "s/(localparam int LANES *= *)[0-9]+;/\1$lanes;/" rtl/mcr_pkg.sv > "$dir/mcr_pkg.sv"
  if ! grep -Eq "localparam int LANES *= *$lanes;" "$dir/mcr_pkg.sv"; then
    echo "lanes $lanes: could not set LANES in the package copy"
    exit 1
  fi
  rtl=$(ls rtl/*.sv | grep -v 'rtl/mcr_pkg.sv')

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      "$dir/mcr_pkg.sv" $rtl sim/fakeregfile_128x64.v \
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      tests/lanes/lanes_tb.sv --top-module lanes_tb -Mdir "$dir/obj" -o lanes_tb -j 4 > "$dir/build.log" 2>&1; then
    grep -A4 '%Error' "$dir/build.log" | head -20
    echo "lanes $lanes: BUILD FAILED"
    status=1
    continue
  fi

  timeout 120 "$dir/obj/lanes_tb" > "$dir/run.log" 2>&1
  grep -E "^(FIGURE|NOTE|MISMATCH)" "$dir/run.log"
  if grep -v '^- ' "$dir/run.log" | tail -1 | grep -qx 'LANES PASS'; then
    echo "lanes $lanes: PASS"
  else
    echo "lanes $lanes: FAIL"
    status=1
  fi
done
exit $status
