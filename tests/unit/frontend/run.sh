#!/bin/sh
# Builds and runs the frontend unit testbenches with Verilator.
# Usage: run.sh [rtl directory] ; the default is rtl/frontend of this checkout.
# Each unit with a primitive instance runs twice: once on its behavioral branch and once
# with SYNTHESIS defined, on the DP16KD and MULT18X18D models of rtl/sim/ecp5.
# FRONTEND_BUILD names the build directory (default build/frontend).
# Registers without a power-up value start at random values, so a write or a request that
# could fire before the first reset edge shows up as a mismatch.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl/frontend}
out=${FRONTEND_BUILD:-$root/build/frontend}/unit
models=$root/rtl/sim/ecp5
mkdir -p "$out"

status=0
for run in pedestal_baseline filter_bank adc_frontend filter_multiplier \
           pedestal_baseline:cells filter_bank:cells filter_multiplier:cells; do
  unit=${run%%:*}
  name=$(echo "$run" | tr : _)
  sources="$root/rtl/sim/bram_check.sv $rtl/$unit.sv"
  [ "$unit" = filter_bank ] && sources="$rtl/filter_multiplier.sv $sources"
  defines=""
  case $run in
    pedestal_baseline:cells) defines="-DSYNTHESIS"; sources="$models/DP16KD.v $sources" ;;
    filter_bank:cells|filter_multiplier:cells)
      defines="-DSYNTHESIS"; sources="$models/MULT18X18D.v $sources" ;;
  esac
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique $defines \
    --top-module tb_$unit -I"$root/tests/unit/frontend" -Mdir "$out/$name" \
    "$root/rtl/pkg/awash_pkg.sv" "$root/rtl/pkg/awash_defaults_pkg.sv" $sources \
    "$root/tests/unit/frontend/tb_$unit.sv" > "$out/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "$name: build failed, see $out/$name.build.log"
    status=1
    continue
  fi
  "$out/$name/Vtb_$unit" +verilator+rand+reset+2 +verilator+seed+1 > "$out/$name.log" 2>&1
  result=$(grep -E '^(PASS|FAIL)$' "$out/$name.log" | tail -1)
  summary=$(grep -E "^$unit:" "$out/$name.log" | tail -1)
  if [ "$result" = PASS ]; then
    echo "$name: PASS ($summary)"
  else
    echo "$name: FAIL ($summary), see $out/$name.log"
    status=1
  fi
done
exit $status
