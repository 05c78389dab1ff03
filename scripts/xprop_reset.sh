#!/bin/bash
set -u -o pipefail

# Each argument replaces the RTL file of the same name, to try a variant of
# one unit without touching rtl/.
replacements=()
for file in "$@"; do
  replacements+=("$(realpath -ms "$file")")
done
cd "$(dirname "$0")/.."

out=build/xprop
mkdir -p "$out"

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

# SOURCES

mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json cannot be read"
[ "${#design_files[@]}" -gt 0 ] || fail "design.json lists no RTL files"

sources=()
for file in "${design_files[@]}"; do
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "$file replaced by $replacement"
      file=$replacement
    fi
  done
  sources+=("$file")
done
for replacement in "${replacements[@]}"; do
  printf '%s\n' "${design_files[@]}" | grep -q "/$(basename "$replacement")$" \
    || fail "$replacement replaces no file of the design"
done

sources=(tests/xprop/xprop_tb.sv tests/unit/icg_model.sv sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v "${sources[@]}")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# COMPILE
# Icarus reports over-wide sensitivity of part selects in always_comb as
# "sorry", which changes no result.
start=$SECONDS
iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb "${sources[@]}" > "$out/compile.log" 2>&1
compile_status=$?
grep -v "sorry: constant selects in always_\* processes" "$out/compile.log" | grep -E ": error|: sorry|failed assertion|Abort"
[ "$compile_status" -eq 0 ] || fail "iverilog could not compile the RTL (see $out/compile.log)"
echo "compile: $((SECONDS - start)) s"

# SIMULATION

timeout 1800 vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1
sim_status=$?
grep -vE '^(ERROR|  )' "$out/xprop.log"
early_assertions=$(awk '/^reset has acted/ { exit } /^ERROR:/ { count++ } END { print count + 0 }' "$out/xprop.log")
late_assertions=$(awk '/^reset has acted/ { after = 1 } after && /^ERROR:/ { count++ } END { print count + 0 }' "$out/xprop.log")
echo "RTL assertion failures: $early_assertions before the reset acted, $late_assertions after"
echo "simulation: $((SECONDS - start)) s"

[ "$sim_status" -eq 0 ] || fail "vvp exited with status $sim_status (see $out/xprop.log)"
grep -qx "XPROP PASS" "$out/xprop.log" || fail "see $out/xprop.log"
grep -q "^reset has acted" "$out/xprop.log" || fail "the reset never acted (see $out/xprop.log)"
[ "$late_assertions" -eq 0 ] || fail "RTL assertions failed after the reset acted (see $out/xprop.log)"
grep -q "^FAIL" "$out/xprop.log" && fail "see $out/xprop.log"
echo "XPROP PASS"
