#!/usr/bin/env bash
# =============================================================================
# run.sh  Four-state power-up check of the RTL
# =============================================================================

set -uo pipefail
export TMPDIR=/tmp
export PYTHONDONTWRITEBYTECODE=1

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${XCHECK_BUILD:-$ROOT/build/checks/xcheck}
PATCH_FILE=$ROOT/tests/cases/checks_xcheck_bad.patch
TIME_LIMIT=120

die() {
  echo "xcheck: FAIL $*"
  exit 1
}

mode=good
case "${1:-}" in
  "")    ;;
  --bad) mode=bad ;;
  *)     die "usage: checks/xcheck/run.sh [--bad]" ;;
esac

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------

for tool in iverilog vvp python3 patch timeout; do
  command -v $tool > /dev/null || die "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || die "FLOW_HOME is not set"

work=$BUILD/$mode
rm -rf "$work"
mkdir -p "$work"

# In the bad run the RTL is a patched copy.
source_root=$ROOT
if [ $mode = bad ]; then
  [ -f "$PATCH_FILE" ] || die "$PATCH_FILE not found"
  expected=$(sed -n 's/^Expect: //p' "$PATCH_FILE")
  [ -n "$expected" ] || die "no Expect line in $PATCH_FILE"
  cp -r "$ROOT/rtl" "$work/rtl"
  patch -p1 --batch --forward -d "$work" < "$PATCH_FILE" > "$work/patch.log" 2>&1 \
    || die "patch did not apply: $(tail -1 "$work/patch.log")"
  source_root=$work
fi

files=$(cd "$ROOT" && python3 -c '
import json, sys
design = json.load(open("design.json"))
if design["top"] != "crsic":
    sys.exit("top is " + design["top"])
print(" ".join(design["files"]))
') || die "cannot read design.json"

sources=()
for file in $files; do
  case $file in
    rtl/*) sources+=("$source_root/$file") ;;
    *)     sources+=("$ROOT/$file") ;;
  esac
  [ -f "${sources[-1]}" ] || die "$file not found"
done

# Macro model without its specify block
python3 - "$ROOT/checks" "$work/fakeram_256x128.v" <<'EOF' || die "cannot prepare the macro model"
import sys
sys.path.insert(0, sys.argv[1])
from netlist import NetlistError, macro_model
try:
    source, first, last = macro_model(sys.argv[2])
except (NetlistError, OSError) as error:
    sys.exit(f"xcheck: {error}")
print(f"xcheck: macro model {source}, lines {first} to {last} (specify block) dropped")
EOF

echo "xcheck: top crsic, ${#sources[@]} RTL files from design.json ($mode run), clock gate model checks/xcheck/icg_lvt_model.v"

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

iverilog -g2012 -o "$work/xcheck.vvp" -s crsic_xcheck_tb \
  "${sources[@]}" \
  "$ROOT/checks/xcheck/icg_lvt_model.v" \
  "$ROOT/checks/xcheck/crsic_xcheck_tb.sv" \
  "$work/fakeram_256x128.v" > "$work/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { grep -v "sorry: constant selects" "$work/compile.log" | head -20; die "compile failed"; }

# Icarus only widens the sensitivity of an always_comb on a constant select,
# which cannot change a result. Any other shortfall fails the check.
unsupported=$(grep "sorry:" "$work/compile.log" | grep -vc "constant selects in always_\* processes")
[ "$unsupported" -eq 0 ] || { grep "sorry:" "$work/compile.log" | grep -v "constant selects" | head; die "compile reported unsupported constructs"; }

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

timeout $TIME_LIMIT vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep "^xcheck:" "$work/run.log"
[ $status -ne 124 ] || die "simulation exceeded $TIME_LIMIT s"

clean=0
if [ $status -eq 0 ] && grep -q "^xcheck: PASS$" "$work/run.log" && ! grep -q "^xcheck: FAIL" "$work/run.log"; then
  clean=1
fi

if [ $mode = good ]; then
  [ $clean -eq 1 ] || die "see $work/run.log"
  echo "xcheck: log $work/run.log"
  exit 0
fi

# The bad run must fail on the signal that the patch leaves without reset.
[ $clean -eq 0 ] || die "patched RTL passed"
grep -q "^xcheck: FAIL at .*$expected" "$work/run.log" || die "patched RTL did not fail on $expected"
echo "xcheck: patched RTL failed on $expected as expected"
exit 0
