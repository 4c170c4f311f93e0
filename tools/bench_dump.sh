#!/bin/sh
# Bench build with a value change dump

set -u

folder=$1
top=$2
shift 2

command -v poppy >/dev/null 2>&1 || { echo "simulator not found"; exit 127; }

# Build two-state on four threads, as the bench's own script does
poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --trace --top-module "$top" \
  --Mdir "$folder" -o bench "$@"
