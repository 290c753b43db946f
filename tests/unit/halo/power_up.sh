#!/bin/sh
# clk_proc register path from random power-up values: no write in reset, the first write
# after it taken
# usage: power_up.sh [seeds]
cd "$(dirname "$0")/../../.."
out=build/halo/power_up
seeds=${1:-60}
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --Mdir $out/obj --top-module tb_power_up rtl/pkg/awash_pkg.sv rtl/pkg/awash_defaults_pkg.sv \
  rtl/core/reg_decode.sv rtl/trigger/halo_link_io.sv rtl/trigger/halo_encode.sv \
  rtl/trigger/halo_receiver.sv rtl/trigger/halo_links.sv tests/unit/halo/tb_power_up.sv -j 3 \
  > $out/build.log 2>&1 || { echo "FAIL build, see $out/build.log"; exit 1; }
failed=0
for seed in $(seq 1 $seeds); do
  $out/obj/Vtb_power_up +verilator+rand+reset+2 +verilator+seed+$seed > $out/seed$seed.log 2>&1
  grep -q "^PASS" $out/seed$seed.log || { failed=$((failed + 1)); echo "FAIL seed $seed: $(grep -m1 FAIL $out/seed$seed.log)"; }
done
if [ $failed -ne 0 ]; then
  echo "FAIL register path power-up: $failed of $seeds seeds"
  exit 1
fi
echo "PASS register path power-up: $seeds seeds"
