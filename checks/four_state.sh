#!/usr/bin/env bash
# Four-state reset check of ring_top RTL
set -u -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
OUT=${OUT:-$ROOT/build/checks/four_state}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TIMEOUT=${TIMEOUT:-900}

fail() {
  echo "four_state: $*"
  echo "four_state: FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
models="$ROOT/views/fabric_pll/fabric_pll.v $ROOT/views/fakeram7_256x32.v $ROOT/views/fakeram7_64x256.v $ROOT/views/fakeregfile_128x64.v $STDCELL"
for file in $RTL_DIR/ring_pkg.sv $RTL_DIR/ring_top.sv $models $ROOT/checks/four_state_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$OUT"

# Compile the RTL, package first
echo "four_state: compiling RTL from $RTL_DIR"
sources="$RTL_DIR/ring_pkg.sv $(ls $RTL_DIR/*.sv | grep -v '/ring_pkg.sv$')"
if ! iverilog -g2012 -o "$OUT/four_state.vvp" -s four_state_tb $sources $models "$ROOT/checks/four_state_tb.sv" \
    > "$OUT/compile.log" 2>&1; then
  grep -v "sorry: constant selects\|ifnone\|A for statement" "$OUT/compile.log" | tail -20
  fail "iverilog failed, see $OUT/compile.log"
fi

# Simulate
echo "four_state: simulating, log in $OUT/sim.log"
timeout "$TIMEOUT" vvp -n "$OUT/four_state.vvp" > "$OUT/sim.log" 2>&1
status=$?
grep "^four_state:" "$OUT/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $TIMEOUT s"
[ $status -ne 0 ] && fail "vvp exited with $status"

# Judge from the bench's own verdict
figures=$(grep -c "^four_state: figures:" "$OUT/sim.log")
[ "$figures" -eq 1 ] || fail "no figures line in the log"
if grep -q "^four_state: PASS$" "$OUT/sim.log" && ! grep -q "^four_state: FAIL" "$OUT/sim.log"; then
  exit 0
fi
exit 1
