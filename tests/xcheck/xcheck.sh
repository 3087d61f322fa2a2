#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/h-scan/xcheck}
started=$SECONDS

fail() {
  echo "FAIL: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not on the path"
done
mkdir -p "$build"

# Write the clock gate's model, which the RTL takes from the kit
cat > $build/ICGx1_ASAP7_75t_R.v <<'EOF'
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Collect the RTL, with any replacement files in place of their namesakes
sources=""
for file in $root/rtl/*.v; do
  for replacement in ${XCHECK_REPLACE:-}; do
    if [ "$(basename $replacement)" = "$(basename $file)" ]; then
      echo "xcheck: $replacement in place of rtl/$(basename $file)"
      file=$replacement
    fi
  done
  sources="$sources $file"
done

# Compile
echo "xcheck: compiling rs_engine and the bench"
iverilog -g2005 -o $build/xcheck.vvp -s xcheck_tb $root/tests/xcheck/xcheck_tb.v $sources \
  $root/sim/fakeregfile_64x64.v $root/sim/kit_cells.v $build/ICGx1_ASAP7_75t_R.v > $build/compile.log 2>&1 \
  || { tail -20 $build/compile.log; fail "the bench did not compile (see $build/compile.log)"; }

# Run the reset orders: together, ring first and core last, core first and ring last
failed=""
run=0
for options in "+core_start_ns=2.25 +ring_start_ns=2.25 +ring_phase_ns=1.3" \
               "+core_start_ns=12.25 +ring_start_ns=0.75 +ring_phase_ns=3.1" \
               "+core_start_ns=2.25 +ring_start_ns=6.25 +ring_phase_ns=0.45"; do
  run=$((run + 1))
  echo "xcheck: run $run: $options"
  vvp -n $build/xcheck.vvp $options > $build/run$run.log 2>&1
  grep '^xcheck:' $build/run$run.log
  if ! grep -q '^xcheck: bench PASS' $build/run$run.log; then
    reason=$(grep '^xcheck: bench FAIL' $build/run$run.log | sed 's/^xcheck: bench FAIL //')
    signals=$(sed -n 's/^xcheck: \([a-z_]*\) unknown in .*/\1/p' $build/run$run.log | tr '\n' ' ')
    [ -n "$signals" ] && reason="${signals}unknown after reset"
    failed="${failed:+$failed; }run $run: ${reason:-no verdict, see $build/run$run.log}"
  fi
done
echo "xcheck: $run runs in $((SECONDS - started)) s"

[ -z "$failed" ] || fail "$failed"
echo PASS
