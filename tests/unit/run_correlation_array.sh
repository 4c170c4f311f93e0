#!/bin/sh
# Correlation array unit bench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/correlation/unit}
seed=${SEED:-1}
drains=${DRAINS:-8}
source_root=$root
fault=""

# Take an optional fault patch, which the bench must catch
if [ "$1" = "--expect-fail" ]; then
  fault=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
  build=$build/$(basename "$2" .diff)
  source_root=$build/source
  rm -rf "$source_root"
  mkdir -p "$source_root"
  cp -r "$root/rtl" "$source_root/rtl"
  echo "applying $fault"
  patch -s -d "$source_root" -p1 < "$fault"
fi
mkdir -p "$build"

# Build with Verilator, unknowns drawn at random
echo "building in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --unroll-count 4 --x-assign unique --x-initial unique \
  --top-module correlation_array_tb -Mdir "$build/obj" \
  "$source_root/rtl/kumquat_pkg.sv" "$source_root/rtl/sram_256x128.sv" "$source_root/rtl/clock_gate.sv" \
  "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/ICGx2_ASAP7_75t_L.sv" \
  "$source_root/rtl/correlation_lane.sv" "$source_root/rtl/correlation_average.sv" \
  "$source_root/rtl/codebook_search.sv" "$source_root/rtl/correlation_array.sv" \
  "$root/tests/unit/correlation_array_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

# Run
echo "running seed $seed with $drains random drains"
if [ -z "$fault" ]; then
  "$build/obj/Vcorrelation_array_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +seed="$seed" +drains="$drains"
  exit $?
fi

if "$build/obj/Vcorrelation_array_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  +seed="$seed" +drains="$drains" > "$build/run.log" 2>&1; then
  tail -n 3 "$build/run.log"
  echo "MISSED: the bench passed with $(basename "$fault") applied"
  exit 1
fi
grep ERROR "$build/run.log" | head -n 3
echo "CAUGHT: the bench failed with $(basename "$fault") applied"
