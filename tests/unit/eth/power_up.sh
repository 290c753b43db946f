#!/bin/sh
# eth_regs from random power-up values: no write in reset, the first write after it taken
# usage: power_up.sh [seeds]
cd "$(dirname "$0")/../../.."
out=build/eth/power_up
seeds=${1:-60}
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --Mdir $out/obj --top-module tb_eth_regs_power rtl/pkg/awash_pkg.sv rtl/eth/eth_pkg.sv \
  rtl/eth/eth_mdio.sv rtl/eth/eth_regs.sv tests/unit/eth/tb_eth_regs_power.sv > $out/build.log 2>&1 || {
    echo "FAIL build, see $out/build.log"; exit 1; }
failed=0
for seed in $(seq 1 $seeds); do
  $out/obj/Vtb_eth_regs_power +verilator+rand+reset+2 +verilator+seed+$seed > $out/seed$seed.log 2>&1
  grep -q "^PASS" $out/seed$seed.log || { failed=$((failed + 1)); echo "FAIL seed $seed: $(grep -m1 FAIL $out/seed$seed.log)"; }
done
if [ $failed -ne 0 ]; then
  echo "FAIL eth_regs power-up: $failed of $seeds seeds"
  exit 1
fi
echo "PASS eth_regs power-up: $seeds seeds"
