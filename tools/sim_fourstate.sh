#!/bin/sh
# Four-state simulation

set -u

log=$1
seed=$2
list=$3
tops=$4
shift 4

command -v poppy >/dev/null 2>&1 || { echo "simulator not found" > "$log"; exit 127; }

top_options=""
for top in $(echo "$tops" | tr ',' ' '); do
  top_options="$top_options --top $top"
done

poppy sim -f "$list" $top_options --seed "$seed" --threads 4 "$@" > "$log" 2>&1
