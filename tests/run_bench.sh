#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench with Verilator and run every run
# ============================================================================
set -u
cd "$(dirname "$0")/.."

BUILD=${BENCH_BUILD:-build/bench}
RTL_DIR=${BENCH_RTL:-rtl}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PERIOD_NS=7.142
RUNS=(
  "+test=config"
  "+test=flat"
  "+test=kink"
  "+test=stall +seed=2"
  "+test=queue_full"
  "+test=frames"
  "+test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=reset_acq +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
  "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
  "+test=scan +scan_mode"
  "+test=throughput"
  "+test=virus +seed=7"
  "+test=reset_fifo +seed=9"
  "+test=stress_swap +seed=8"
  "+test=normal_stress"
)
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p $BUILD/logs
rm -f $BUILD/logs/run.*
RTL=($RTL_DIR/dmi_pkg.sv $(ls $RTL_DIR/*.sv | grep -v "$RTL_DIR/dmi_pkg.sv"))
MODELS=(tb/cells/sg13g2_slgcp_1.v
        $SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -DFUNCTIONAL \
  --top-module dmi_tb -Mdir $BUILD/obj -o dmi_tb \
  "${RTL[@]}" "${MODELS[@]}" tb/dmi_tb.sv tb/dmi_probes.sv > $BUILD/logs/build.log 2>&1
if [ ! -x $BUILD/obj/dmi_tb ] || grep -q '^%Error' $BUILD/logs/build.log; then
  grep '^%Error' $BUILD/logs/build.log | head -20
  echo "build failed, see $BUILD/logs/build.log"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs, four at a time
# ----------------------------------------------------------------------------
run_one() {
  local plusargs=$1
  local name
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  local log=$BUILD/logs/run.$name.log
  local start
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $BUILD/obj/dmi_tb $plusargs +period_ns=$PERIOD_NS > "$log" 2>&1
  local code=$?
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local verdict=FAIL
  local body
  body=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $code -eq 0 ] && [ "$body" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=PASS
  fi
  printf '%-32s %s %6.1f s\n' "$name" "$verdict" "$seconds" > "$log.verdict"
}

jobs_running=0
for plusargs in "${RUNS[@]}"; do
  run_one "$plusargs" &
  jobs_running=$((jobs_running + 1))
  if [ $jobs_running -ge 4 ]; then
    wait -n
    jobs_running=$((jobs_running - 1))
  fi
done
wait

passed=0
failed=0
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  line=$(cat "$BUILD/logs/run.$name.log.verdict")
  echo "$line"
  grep -h '^FIGURE' "$BUILD/logs/run.$name.log" | sed 's/^/    /'
  if echo "$line" | grep -q ' PASS '; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 3 '^ERROR' "$BUILD/logs/run.$name.log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
