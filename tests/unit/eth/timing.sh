#!/bin/sh
# out-of-context synthesis, place and route of eth_port; clock targets in ooc_clocks.py
set -e
cd "$(dirname "$0")/../../.."
out=build/eth/timing
mkdir -p $out
seeds=${SEEDS:-"1 2 3"}

sources="rtl/pkg/awash_pkg.sv rtl/eth/eth_pkg.sv $(ls rtl/eth/*.sv | grep -v eth_pkg.sv | tr '\n' ' ')"

yosys -q -l $out/synth.log -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang $sources --top eth_port
  hierarchy -top eth_port
  techmap -autoproc -map tests/unit/eth/ooc_ddr.v
  synth_ecp5 -nowidelut -top eth_port -json $out/eth_port.json
  tee -o $out/utilization.txt stat"

# two seeds at a time
running=0
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --pre-pack tests/unit/eth/ooc_clocks.py --seed $seed --json $out/eth_port.json \
    --report $out/report_$seed.json -l $out/pnr_$seed.log > /dev/null 2>&1 &
  running=$((running + 1))
  if [ $running -eq 2 ]; then
    wait
    running=0
  fi
done
wait

# a seed passes when its log has the final figures and no error
status=0
for seed in $seeds; do
  echo "seed $seed"
  grep "Max frequency for clock" $out/pnr_$seed.log | tail -3 || status=1
  grep -q "ERROR" $out/pnr_$seed.log && status=1
  grep -q "Program finished normally" $out/pnr_$seed.log || status=1
done
grep -A40 "=== eth_port ===" $out/utilization.txt | grep -E "LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4"
exit $status
