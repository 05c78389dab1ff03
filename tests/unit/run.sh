#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out=build/unit
mkdir -p "$out"
status=0

run_bench() {
  local bench=$1
  shift
  rm -rf "$out/$bench"
  if ! verilator --binary --timing -Wno-fatal -j 2 --timescale 1ps/1ps --top-module "$bench" -Mdir "$out/$bench" -o "$bench" "$@" \
      tests/unit/"$bench".sv > "$out/$bench.build.log" 2>&1; then
    echo "FAIL $bench (build, see $out/$bench.build.log)"
    status=1
    return
  fi
  if ! "$out/$bench/$bench" > "$out/$bench.log" 2>&1; then
    echo "FAIL $bench (run, see $out/$bench.log)"
    status=1
    return
  fi
  grep -E "^(PASS|FAIL)|errors" "$out/$bench.log"
  if ! grep -q "^PASS $bench" "$out/$bench.log"; then
    status=1
  fi
}

run_bench ready_set_tb rtl/txsch_ready_set.sv
run_bench shaper_tb tests/unit/icg_model.sv rtl/txsch_clock_gate.sv rtl/txsch_shaper.sv
run_bench reg_crossing_tb tests/unit/icg_model.sv rtl/txsch_clock_gate.sv rtl/txsch_sync.sv \
  rtl/txsch_reg_port.sv rtl/txsch_regs.sv

exit $status
