#!/usr/bin/env bash
# =============================================================================
# run_bench.sh  Bench runs outside sign-off, optionally on patched RTL
# =============================================================================

set -uo pipefail
export TMPDIR=/tmp

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BENCH_BUILD:-$ROOT/build/bench}
PERIOD_NS=0.941

die() {
  echo "bench: FAIL $*"
  exit 1
}

usage() {
  die "usage: tb/run_bench.sh [--jitter] [--guard] [--optimise] [--patch FILE [--expect-fail]] [--seeds \"1 2\"] [--timeout S] [--plusargs \"+a=1\"] [--design] TEST..."
}

jitter=0
guard=0
optimise=0
patch_file=
expect_fail=0
seeds=1
time_limit=120
plusargs=
design_runs=0
tests=()
while [ $# -gt 0 ]; do
  case $1 in
    --jitter)      jitter=1 ;;
    --guard)       guard=1 ;;
    --optimise)    optimise=1 ;;
    --patch)       patch_file=${2:-}; shift ;;
    --expect-fail) expect_fail=1 ;;
    --seeds)       seeds=${2:-}; shift ;;
    --timeout)     time_limit=${2:-}; shift ;;
    --plusargs)    plusargs=${2:-}; shift ;;
    --design)      design_runs=1 ;;
    -*)            usage ;;
    *)             tests+=("$1") ;;
  esac
  shift
done

# The sign-off runs as design.json lists them, each with its own plusargs
if [ $design_runs -eq 1 ]; then
  while IFS= read -r run; do
    tests+=("$run")
  done < <(cd "$ROOT" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
[ ${#tests[@]} -gt 0 ] || usage
[ -n "$seeds" ] || usage
[ $expect_fail -eq 0 ] || [ -n "$patch_file" ] || die "--expect-fail needs --patch"

for tool in verilator python3 patch timeout make awk; do
  command -v $tool > /dev/null || die "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || die "FLOW_HOME is not set"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

variant=plain
[ $jitter -eq 1 ] && variant=jitter
[ $guard -eq 1 ] && variant=$variant-guard
[ -n "$patch_file" ] && variant=$variant-$(basename "$patch_file" .patch)
[ $optimise -eq 1 ] && variant=$variant-O1
work=$BUILD/$variant
rm -rf "$work"
mkdir -p "$work"

# A patched run works on a copy of the RTL, never on rtl/ itself.
source_root=$ROOT
expected=
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || die "$patch_file not found"
  expected=$(sed -n 's/^Expect: //p' "$patch_file")
  [ $expect_fail -eq 0 ] || [ -n "$expected" ] || die "no Expect line in $patch_file"
  cp -r "$ROOT/rtl" "$work/rtl"
  patch -p1 --batch --forward -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
    || die "patch did not apply: $(tail -1 "$work/patch.log")"
  source_root=$work
fi

files=$(cd "$ROOT" && python3 -c '
import json
design = json.load(open("design.json"))
print(" ".join(design["files"] + design["bench"]["files"]))
') || die "cannot read design.json"

# A jitter run takes the synchroniser model from the bench instead of the RTL
sources=()
for file in $files; do
  case $file in
    rtl/crsic_sync.sv)
      if [ $jitter -eq 1 ]; then
        sources+=("$ROOT/tb/crsic_sync_jitter.sv")
      else
        sources+=("$source_root/$file")
      fi ;;
    rtl/*) sources+=("$source_root/$file") ;;
    *)     sources+=("$ROOT/$file") ;;
  esac
  [ -f "${sources[-1]}" ] || die "$file not found"
done

# Macro model with plain writes, since the kit's model ORs each write into
# the old word
macro_source=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v
[ -f "$macro_source" ] || die "$macro_source not found"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$macro_source" > "$work/fakeram_256x128.v"
grep -q "mem\[addr_in\] <= wd_in;" "$work/fakeram_256x128.v" || die "write statement not found in $macro_source"

models=("$work/fakeram_256x128.v" "$ROOT/tb/crsic_icg_model.sv")
[ $jitter -eq 1 ] && models+=("$ROOT/tb/crsic_sync_monitor.sv")
[ $guard -eq 1 ] && models+=("$ROOT/tb/crsic_guard_monitor.sv")

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The bench's main process becomes one C++ function of about 120,000 lines.
# At -O1 it takes about six minutes to compile and the runs are about seven
# times faster than at -O0, which pays only for long runs.
level=-O0
[ $optimise -eq 1 ] && level=-O1

echo "bench: $variant build at $level, ${#sources[@]} files from design.json${patch_file:+, RTL patched by $(basename "$patch_file")}"
verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=$level OPT_SLOW=-O0 OPT_GLOBAL=$level" \
  --output-split-cfuncs 1000 --output-groups 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --top-module crsic_tb -o bench -I"$ROOT/tests/cases" \
  "${models[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { grep -m 10 "%Error" "$work/build.log"; die "build failed, see $work/build.log"; }
[ -x "$work/obj/bench" ] || die "no bench binary in $work/obj"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

passed=0
failed=0
total=0
delayed_all=0
twice_all=0
acted_all=0
for test in "${tests[@]}"; do
  for seed in $seeds; do
    total=$((total + 1))

    # A run given as plusargs keeps its own seed
    if [[ $test == +* ]]; then
      run_args="$test"
      name=$(echo "$test" | sed 's/^+test=//; s/ +/,/g')
    else
      run_args="+test=$test +seed=$seed"
      name=$test
    fi
    log=$work/$name.seed$seed.log
    start=$(date +%s.%N)
    (cd "$ROOT" && timeout "$time_limit" "$work/obj/bench" +verilator+seed+$seed $run_args \
       $plusargs +period_ns=$PERIOD_NS) > "$log" 2>&1
    status=$?
    seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN {print end - start}')

    verdict=FAIL
    if [ $status -eq 124 ]; then
      verdict="FAIL (time-out after $time_limit s)"
    elif [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      verdict=PASS
    elif [ $status -eq 0 ] && grep -q "^BENCH FAIL" "$log"; then
      verdict="FAIL ($(grep -m 1 '^BENCH FAIL' "$log" | cut -c 12-))"
    else
      verdict="FAIL (exit $status, no verdict)"
    fi

    detail=
    if [ $jitter -eq 1 ]; then
      read -r changes delayed twice < <(awk '/^JITTER /{c += $4; d += $6; t += $8} END {print c + 0, d + 0, t + 0}' "$log")
      [ "$changes" -gt 0 ] || verdict="FAIL (no synchroniser counts in the log)"
      delayed_all=$((delayed_all + delayed))
      twice_all=$((twice_all + twice))
      detail=", jitter $delayed of $changes changes delayed, $twice delayed twice"
    fi

    if [ $guard -eq 1 ]; then
      read -r acted busy < <(awk '/^GUARD /{a += $3; b += $5} END {print a + 0, b + 0}' "$log")
      grep -q "^GUARD " "$log" || verdict="FAIL (no guard counts in the log)"
      acted_all=$((acted_all + acted))
      detail="$detail, guard acted in $acted cycles, $busy with a group in the lanes"
    fi

    # A bad run passes only when the bench itself reports the expected fault
    # and then finishes
    if [ $expect_fail -eq 1 ]; then
      if [[ $verdict == PASS ]]; then
        verdict="FAIL (patched RTL passed)"
      elif [ $status -eq 0 ] && grep -q "^BENCH FAIL.*$expected" "$log"; then
        verdict="PASS (failed as expected: $(grep -m 1 "^BENCH FAIL.*$expected" "$log" | cut -c 12-))"
      else
        verdict="FAIL (did not fail on '$expected': $verdict)"
      fi
    fi

    printf "bench: %-21s seed %-3s %6.1f s  %s%s\n" "$name" "$seed" "$seconds" "$verdict" "$detail"
    if [[ $verdict == PASS* ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

[ $guard -eq 0 ] || echo "bench: guard acted in $acted_all cycles in all"
[ $jitter -eq 0 ] || echo "bench: jitter total $delayed_all changes delayed one cycle, $twice_all delayed more than one"
echo "bench: $passed of $total runs pass, logs in $work"
[ $failed -eq 0 ] || die "$failed of $total runs"
exit 0
