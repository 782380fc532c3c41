#!/bin/sh
# Builds and runs the two-node ring test with Verilator.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/tb/ring_chain"
mkdir -p "$work"
cd "$root"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module npml_ring_chain_tb --Mdir "$work/obj" -o npml_ring_chain \
  rtl/*.sv tb/models/*.v \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/npml_ring_chain_tb.sv > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

"$work/obj/npml_ring_chain" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^RING CHAIN PASS" "$work/run.log" && ! grep -q "FAIL" "$work/run.log"
