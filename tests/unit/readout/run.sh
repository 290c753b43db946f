#!/bin/sh
# build and run the readout testbenches, then check every log
# usage: run.sh [window ...]
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/readout/sim
mkdir -p "$out"
windows=${*:-5 8}
status=0

# extra cycles of the adc, sample and result taps after their crossing boundary, one set
# per derandomizer size: taps on time, and the latest the pipeline allows
delays_15="0 0 0"
delays_3="3 2 6"

for window in $windows; do
  for banks in 15 3; do
    eval "set -- \$delays_$banks"
    extra="+extra_adc=$1 +extra_sample=$2 +extra_result=$3"
    dir=$out/w${window}_b${banks}
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -Mdir "$dir" \
      --top-module tb_readout -GWINDOW="$window" -GBANKS="$banks" \
      "$root/rtl/pkg/awash_pkg.sv" "$root"/rtl/readout/*.sv "$root/rtl/clock/proc_timing.sv" "$root/rtl/sim/bram_check.sv" \
      "$root/tests/unit/readout/tb_readout.sv" -j 3 > "$dir.build.log" 2>&1 || {
        echo "FAIL build window $window banks $banks"; status=1; continue; }
    for test in format burst reset eth_reset registers pin_accept slot_accept late_rows overrun eth_edge \
                capture_race stale_rows first_cycle; do
      log=$dir/$test.log
      rm -f "$log"
      timeout 900 "$dir/Vtb_readout" +test=$test +seed=$window$banks +log="$log" $extra > "$dir/$test.out" 2>&1 || {
        echo "FAIL run $test window $window banks $banks"; status=1; }
      python3 "$root/tests/unit/readout/check_events.py" "$log" | tail -1 || status=1
      python3 "$root/tests/unit/readout/check_events.py" "$log" > /dev/null || status=1
    done
  done
done
# the block ram instances of the SYNTHESIS branch, on the DP16KD model, late taps
dir=$out/cells
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -DSYNTHESIS -Mdir "$dir" \
  --top-module tb_readout -GWINDOW=5 -GBANKS=15 \
  "$root/rtl/pkg/awash_pkg.sv" "$root"/rtl/readout/*.sv "$root/rtl/clock/proc_timing.sv" "$root/rtl/sim/bram_check.sv" \
  "$root/rtl/sim/ecp5/DP16KD.v" "$root/tests/unit/readout/tb_readout.sv" -j 3 > "$dir.build.log" 2>&1 || {
    echo "FAIL build cells"; exit 1; }
for test in format reset registers; do
  log=$dir/$test.log
  rm -f "$log"
  timeout 900 "$dir/Vtb_readout" +test=$test +seed=51 +log="$log" +extra_adc=1 +extra_sample=3 +extra_result=4 \
    > "$dir/$test.out" 2>&1 || { echo "FAIL run cells $test"; status=1; }
  python3 "$root/tests/unit/readout/check_events.py" "$log" | tail -1 || status=1
  python3 "$root/tests/unit/readout/check_events.py" "$log" > /dev/null || status=1
done
exit $status
