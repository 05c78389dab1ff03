#!/bin/bash
set -u -o pipefail
netlist=${1:+$(realpath -ms "$1")}
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
results=build/flow/results/asap7/txsch/base
chains=16
start=$SECONDS

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# NETLIST
# Without an argument the latest netlist of the flow is taken.
if [ -z "$netlist" ]; then
  for candidate in $results/6_final.v $results/6_final.odb $results/3_place.odb; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
fi
[ -n "$netlist" ] || fail "no netlist given and none found in $results"
[ -f "$netlist" ] || fail "netlist $netlist does not exist"

stem=$(basename "$netlist")
stem=${stem%.*}
out=build/scan/$stem
mkdir -p "$out"
echo "netlist: $netlist"

if [[ $netlist == *.odb ]]; then
  cat > "$out/write_netlist.tcl" <<EOF
read_db $netlist
write_verilog $out/$stem.v
EOF
  openroad -threads 1 -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist of $netlist (see $out/write_netlist.log)"
  [ -s "$out/$stem.v" ] || fail "openroad wrote no netlist for $netlist (see $out/write_netlist.log)"
  netlist=$out/$stem.v
fi

# CELL MODELS
# Yosys builds the cell functions from the typical Liberty of each Vt. The
# clock gates and the physical-only cells get models from the trace below.
script=$out/cell_models.ys
: > "$script"
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$libraries"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$library" ] || fail "no typical Liberty for $group $vt in $libraries"
    echo "read_liberty -ignore_miss_func $library" >> "$script"
  done
done
echo "write_verilog -noattr $out/cells.v" >> "$script"
yosys -q -s "$script" > "$out/cell_models.log" 2>&1 || fail "yosys could not build the cell models (see $out/cell_models.log)"

# CHAIN TRACE
python3 scripts/scan_trace.py "$netlist" --chains $chains \
  --plusargs "$out/plusargs.txt" --models "$out/extra_cells.v" | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
if [ "$trace_status" -ge 2 ] || [ ! -s "$out/plusargs.txt" ]; then
  fail "netlist $netlist cannot be read"
fi
echo "trace: $((SECONDS - start)) s"

# SIMULATION
# The shift runs even when the trace failed, so that the simulation shows
# the fault on its own.
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.sv "$out/cells.v" "$out/extra_cells.v" \
  sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v "$netlist" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail "iverilog could not compile $netlist (see $out/compile.log)"; }
echo "compile: $((SECONDS - start)) s"

mapfile -t plusargs < "$out/plusargs.txt"
timeout 3600 vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/scan_shift.log" 2>&1
sim_status=$?
grep -E "^(chain|FAIL|     |SCAN SHIFT)" "$out/scan_shift.log"
echo "simulation: $((SECONDS - start)) s"

[ "$sim_status" -eq 0 ] || fail "vvp exited with status $sim_status (see $out/scan_shift.log)"
grep -qx "SCAN SHIFT PASS" "$out/scan_shift.log" || fail "simulation of $netlist (see $out/scan_shift.log)"
[ "$trace_status" -eq 0 ] || fail "chain trace of $netlist (see $out/trace.log)"
echo "SCAN SHIFT PASS: $chains chains of $netlist"
