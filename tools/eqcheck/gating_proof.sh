#!/bin/bash
# Gating proof against the frozen netlist

set -u -f
cd "$(dirname "$0")/../.."

frozen=""
gated=""
out=""
groups=""
run_groups=""
keep=""
reset_register=""
expect_difference=0
while [ $# -gt 0 ]; do
  case "$1" in
    --frozen) frozen=$2; shift 2 ;;
    --gated) gated=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --groups) groups=$2; shift 2 ;;
    --run-groups) run_groups=$2; shift 2 ;;
    --keep) keep=$2; shift 2 ;;
    --reset-register) reset_register=$2; shift 2 ;;
    --expect-difference) expect_difference=1; shift ;;
    *) echo "gating proof: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "gating proof: FAIL, $*"
  exit 1
}

top=${GATING_TOP:-kumquat_bsel}
threads=${GATING_THREADS:-4}
cpus=${GATING_CPUS:-0-$((threads - 1))}
budget=${GATING_BUDGET_S:-1800}
reset_cycles=${GATING_RESET_CYCLES:-12}
[ -s "$frozen" ] || fail "missing frozen netlist $frozen"
[ -s "$gated" ] || fail "missing gated netlist $gated"
[ -n "$out" ] || fail "no output folder"
command -v eqcheck > /dev/null || fail "eqcheck is not installed"
command -v taskset > /dev/null || fail "taskset is not installed"
libraries=""
for library in ${GATING_LIBS:-}; do
  [ -f "$library" ] || fail "missing library $library"
  libraries="$libraries'$library', "
done
[ -n "$libraries" ] || fail "no libraries given"

# Run one job in its own resolved folder
# eqcheck refuses a path through a symbolic link and inputs in its own folder.
# Its search for a relation between free registers stops at a share of the
# budget unless EQCHECK_SEARCH_S is set, so it gets the budget less a minute.
# It runs more threads than the job names, so it is held to the job's CPUs.
declare -A status seconds claims
jobs=()
check() {
  local name=$1 claim=$2 folder verdict start
  folder=$(realpath "$out/$name")
  sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${libraries%, }|" -e "s|@CLAIM@|$claim|" \
      -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" tools/eqcheck/gating_job.yaml.in > "$folder/job.yaml"
  echo "gating proof: $name job on $threads threads (CPUs $cpus), budget $budget s"
  start=$(date +%s)
  (cd "$folder" && EQCHECK_SEARCH_S=$((budget - 60)) timeout $((budget + 300)) \
      taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1)
  status[$name]=$?
  seconds[$name]=$(( $(date +%s) - start ))
  jobs+=("$name")
  verdict=$(grep -o 'Verdict: .*' "$folder/run.log" | tail -n 1)
  grep -E 'Found difference for|diagnosis: points that differ' "$folder/run.log" | sed 's/^.*\] /  /' | cut -c1-300
  echo "gating proof: $name job exit ${status[$name]} after ${seconds[$name]} s"
  echo "  ${verdict:-no verdict, see $folder/run.log}"
}

# Write both netlists with registers turned into ports
ports() {
  local name=$1
  shift
  mkdir -p "$out/$name/in"
  python3 scripts/gating_proof/register_ports.py --golden "$frozen" --candidate "$gated" \
      --golden-out "$out/$name/in/frozen.v" --candidate-out "$out/$name/in/gated.v" \
      --list "$out/$name/registers.tsv" "$@" || fail "the netlists of the $name job could not be written"
}

summary() {
  local name
  for name in "${jobs[@]}"; do
    printf "  %-24s exit %s after %5s s  %s\n" "$name" "${status[$name]}" "${seconds[$name]}" "${claims[$name]:-}"
  done
}

rm -rf "$out"
mkdir -p "$out/paired/in"

# Compare both netlists register by register from any state
cp "$frozen" "$out/paired/in/frozen.v"
cp "$gated" "$out/paired/in/gated.v"
check paired "registers: paired"
case ${status[paired]} in
  0)
    [ $expect_difference = 1 ] && fail "the case passes register by register from any state"
    echo "gating proof: PASS, every register of release 1.1 has the next state of its partner in the gated" \
         "netlist from any state, with the clock gates read as enables and scan_en held at 0" \
         "(${seconds[paired]} s)"
    exit 0 ;;
  1|2) echo "gating proof: not equal from any state, so the gated groups are taken apart" ;;
  *) fail "the register-by-register job could not run (exit ${status[paired]})" ;;
esac
[ -n "$groups" ] || fail "no gated groups are named"
[ -n "$reset_register" ] || fail "no reset register is named"
gates=$(echo "$groups" | tr ' ' '\n' | sed 's/[@:].*//' | tr '+' '\n' | sort -u | tr '\n' ' ')
gates=${gates% }

# Compare the other registers from any state, the gated groups and the candidate's own registers as inputs
ports own --inputs-behind $gates --own-inputs
check own "registers: paired"
own_pairs=$(awk -F'\t' '$2 == "both" && $3 == "register"' "$out/own/registers.tsv" | wc -l)
pairs=$(awk -F'\t' '$2 == "both"' "$out/own/registers.tsv" | wc -l)
claims[own]="$own_pairs of $pairs from any state"

# Compare every register from any state in which the internal reset is high
# The held reset makes some enables constant, which the control rule refuses.
ports reset --own-inputs --hold "$reset_register=1"
check reset "registers: paired\ncontrol_rule: off"
claims[reset]="all from any state with the reset high"

# Compare each gated group and its feeding registers in every cycle after the reset
# A group is GATE[+GATE][@PATTERN]:DEPTH, and the pattern takes part of the registers behind its gates.
first_local=""
index=0
for group in ${run_groups:-$groups}; do
  index=$((index + 1))
  depth=${group##*:}
  members=${group%:*}
  pattern=""
  if [ "${members#*@}" != "$members" ]; then
    pattern=${members#*@}
    members=${members%%@*}
  fi
  name=local_${index}_$(echo "$members" | tr '+' '_')
  members=$(echo "$members" | tr '+' ' ')
  ports "$name" --around $members --beside $gates --depth "$depth" --keep $keep --liberty ${GATING_LIBS:-} \
      ${pattern:+--only "$pattern"}
  check "$name" "mode: reset\nreset: {rst_n: 0}\nreset_cycles: $reset_cycles"
  claims[$name]="$(awk -F'\t' '$4 == "behind"' "$out/$name/registers.tsv" | wc -l) behind $members${pattern:+ matching $pattern}"
  first_local=${first_local:-$name}
  if [ $expect_difference = 1 ] && [ "${status[$name]}" = 1 ]; then
    break
  fi
done

# Check that the groups together take every register behind the gates
awk -F'\t' '$4 == "behind" {print $1}' "$out/own/registers.tsv" | sort > "$out/behind.txt"
for name in "${jobs[@]}"; do
  [ "${name#local_}" = "$name" ] || awk -F'\t' '$4 == "behind" {print $1}' "$out/$name/registers.tsv"
done | sort -u > "$out/compared.txt"
left_out=$(comm -23 "$out/behind.txt" "$out/compared.txt" | wc -l)
if [ $expect_difference = 0 ] && [ "$left_out" != 0 ]; then
  fail "$left_out registers behind $gates are in no group, such as $(comm -23 "$out/behind.txt" "$out/compared.txt" | head -n 1)"
fi

# Check that the reset sets every register of the candidate alone
own_registers=$(awk -F'\t' '$2 == "candidate" {print $1}' "$out/own/registers.tsv")
unset_own=""
if [ -n "$own_registers" ]; then
  (cd "$(realpath "$out/$first_local")" &&
      timeout 600 taskset -c "$cpus" eqcheck resets --config job.yaml --design 2 > resets.txt 2>&1) ||
    fail "the reset of the candidate could not be listed"
  for register in $own_registers; do
    grep -qE "^set [01] ${register//[/\\[}(\\\$_[A-Za-z0-9_]+_)?\$" "$out/$first_local/resets.txt" ||
      unset_own="$unset_own $register"
  done
fi

echo "gating proof: jobs"
summary
if [ $expect_difference = 1 ]; then
  for name in "${jobs[@]}"; do
    if [ "$name" != paired ] && [ "${status[$name]}" = 1 ]; then
      echo "gating proof: the $name job found a difference, as it must"
      exit 0
    fi
  done
  fail "no job found a difference"
fi
unproved=""
proved=$own_pairs
for name in "${jobs[@]}"; do
  [ "$name" = paired ] || [ "${status[$name]}" = 0 ] || unproved="$unproved $name (exit ${status[$name]})"
  if [ "${name#local_}" != "$name" ] && [ "${status[$name]}" = 0 ]; then
    proved=$((proved + $(awk -F'\t' '$4 == "behind"' "$out/$name/registers.tsv" | wc -l)))
  fi
done
if [ -n "$unproved" ]; then
  if [ "${status[own]}" = 0 ] && [ "${status[reset]}" = 0 ]; then
    echo "gating proof: $proved of $pairs registers are proved in every cycle after the reset, the others" \
         "only while the reset is high"
  fi
  fail "not proved:$unproved"
fi
[ -z "$unset_own" ] || fail "the reset leaves registers of the candidate alone unset:$unset_own"
echo "gating proof: PASS, all $pairs registers of release 1.1 hold their partners' values in every cycle after" \
     "$reset_cycles cycles of rst_n low, from any state in which the registers and SRAM words agree in the first" \
     "cycle of the internal reset, with the clock gates read as enables and scan_en held at 0. $own_pairs registers outside the groups" \
     "behind $gates have their partners' next state from any state in which those groups agree, every register" \
     "has it from any state in which the internal reset is high, and each group with its feeding registers" \
     "agrees in every cycle after the reset whatever values the other registers share"
