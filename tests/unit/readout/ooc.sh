#!/bin/sh
# out-of-context synthesis and placement of readout
# usage: ooc.sh [seed] [window] [reuse]; reuse skips synthesis when a netlist exists
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
window=${2:-5}
out=$root/build/readout/ooc_w${window}
mkdir -p "$out"

if [ "$3" != "reuse" ] || [ ! -f "$out/readout.json" ]; then
  yosys -q -l "$out/yosys.log" -p "
read_slang $root/rtl/sim/ecp5/DP16KD.v $root/rtl/pkg/awash_pkg.sv $root/rtl/readout/readout_queue.sv \
  $root/rtl/readout/readout_ram.sv $root/rtl/readout/readout_latency_buffer.sv $root/rtl/readout/readout_builder.sv \
  $root/rtl/readout/readout_derandomizer.sv $root/rtl/readout/readout_capture.sv \
  $root/rtl/readout/readout.sv --top readout -G WINDOW=$window
synth_ecp5 -nowidelut -top readout -json $out/readout.json
tee -o $out/stat.txt stat
"
fi

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --pre-pack "$root/tests/unit/readout/ooc_clocks.py" --seed "$seed" --json "$out/readout.json" \
  --report "$out/report_s$seed.json" -l "$out/nextpnr_s$seed.log" > /dev/null 2>&1 || true
grep -E "Total LUT4s|Total DFFs|DP16KD:|Max frequency" "$out/nextpnr_s$seed.log" | tail -7
