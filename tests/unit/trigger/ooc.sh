#!/bin/sh
# out-of-context synthesis and placement of one trigger or halo unit: ooc.sh <top> [seed]
# (products in build/trigger, or in $OOC_OUT when it is set)
set -e
top=$1
seed=${2:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OOC_OUT:-$root/build/trigger}/ooc-$top-$seed
mkdir -p "$out"
# the cell library declares the MULT18X18D that tc_group instantiates
src="$(yosys-config --datdir)/ecp5/cells_bb.v $root/rtl/pkg/awash_pkg.sv $root/rtl/pkg/awash_defaults_pkg.sv"
for f in trig_param_bank tc_group timing_calib gv_unit gather_veto trigger_out halo_encode halo_link_io halo_receiver halo_links; do
  src="$src $root/rtl/trigger/$f.sv"
done
yosys -q -l "$out/synth.log" -p "read_slang $src --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160 \
  --seed "$seed" --json "$out/$top.json" --report "$out/report-$seed.json" -l "$out/pnr-$seed.log" >/dev/null 2>&1 || true
grep -E "Max frequency for clock|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW|ERROR" "$out/pnr-$seed.log" | tail -12
