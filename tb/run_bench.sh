#!/bin/sh
# the runs are those of design.json when it lists them, else the list below
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench/verilator}
jobs=${BENCH_JOBS:-4}
# BENCH_OPT=-O1 shortens the C++ build while the bench is being changed
opt=""
if [ -n "${BENCH_OPT:-}" ]; then
  opt="-MAKEFLAGS OPT_FAST=$BENCH_OPT -MAKEFLAGS OPT_GLOBAL=$BENCH_OPT"
fi
period_ns=0.7407
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

runs="+test=workload
+test=backpressure +seed=1
+test=backpressure +seed=2
+test=waitvalid +seed=3
+test=core_reset +seed=4 +again=14
+test=fab_reset +seed=5
+test=fab_reset +seed=15
+test=config_abort +seed=6
+test=registers +seed=7
+test=short_codeword +seed=8
+test=short_codeword +seed=16
+test=fab_reset_read +seed=9"
if [ -f design.json ]; then
  listed=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null || true)
  if [ -n "$listed" ]; then
    runs=$listed
  fi
fi

# build, unless BENCH_REUSE is set and a build exists
mkdir -p "$build"
sources="rtl/vber_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/vber_pkg.sv$') tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v $cells tb/vber_tb.sv"
if [ -n "${BENCH_REUSE:-}" ] && [ -x "$build/vber_tb" ]; then
  echo "build: reused"
else
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      -Itb --top-module vber_tb -Mdir "$build" -o vber_tb $opt $sources > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  fi
  echo "build: $(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.1f') s"
fi

# runs, one after the other so that their times add up as in sign-off
rm -f "$build/failed"
number=0
total_start=$(date +%s.%N)
echo "$runs" | while IFS= read -r args; do
  [ -z "$args" ] && continue
  number=$((number + 1))
  log="$build/run$number.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/vber_tb" $args +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.1f')
  # the simulator's own report lines start with a dash
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS  $seconds s  $args"
  else
    echo "FAIL  $seconds s  $args  ($log)"
    grep -m 5 -E '^ERROR|%Error' "$log" || tail -3 "$log"
    echo "$args" >> "$build/failed"
  fi
done
echo "runs: $(echo "$(date +%s.%N) - $total_start" | bc | xargs printf '%.1f') s"
if [ -f "$build/failed" ]; then
  echo "$(wc -l < "$build/failed") runs failed"
  exit 1
fi
