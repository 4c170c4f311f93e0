#!/bin/bash
# Front half unit bench

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/rtl_front/unit
mkdir -p "$out"

# Build the bench against the design's file list
echo "building the front half bench in $out"
if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-WIDTH \
    --top-module front_half_tb -Mdir "$out/obj" -o front_half_tb \
    -f rtl/files.f tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv \
    tb/models/ICGx2_ASAP7_75t_L.sv tests/unit/front_half_tb.sv > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Run seeds on each instance ID
for seed in 1 2 3 4; do
  log="$out/seed$seed.log"
  instance=$((seed % 4))
  if "$out/obj/front_half_tb" +seed=$seed +inst=$instance > "$log" 2>&1 && grep -q "front half bench: PASS" "$log"; then
    echo "seed $seed, instance $instance: pass"
    passed=$((passed + 1))
  else
    echo "seed $seed, instance $instance: FAIL, see $log"
    failed=$((failed + 1))
  fi
done
grep -E "^(report enters|rst_n low)" "$out/seed1.log"

# A wrong write latency must make the bench fail
log="$out/wrong_latency.log"
if "$out/obj/front_half_tb" +seed=1 +write_latency=6 > "$log" 2>&1; then
  echo "wrong write latency: not detected, see $log"
  failed=$((failed + 1))
else
  echo "wrong write latency: detected as expected"
  passed=$((passed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
