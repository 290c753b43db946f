#!/bin/sh
# link sides of halo_links and trigger_out around rst_link and rst, with the first cycle
# after each reset on the take of a word
# usage: link_reset.sh, RTL_DIR selects a copy of rtl/
cd "$(dirname "$0")/../../.."
rtl=${RTL_DIR:-rtl}
out=build/halo/link_reset
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $out/obj --top-module tb_link_reset \
  $rtl/pkg/awash_pkg.sv $rtl/pkg/awash_defaults_pkg.sv $rtl/trigger/halo_link_io.sv \
  $rtl/trigger/halo_encode.sv $rtl/trigger/halo_receiver.sv $rtl/trigger/halo_links.sv \
  $rtl/trigger/trigger_out.sv tests/unit/halo/tb_link_reset.sv -j 2 \
  > $out/build.log 2>&1 || { echo "FAIL build, see $out/build.log"; exit 1; }
$out/obj/Vtb_link_reset > $out/run.log 2>&1
grep -v "^- " $out/run.log | tail -12
grep -q "^PASS" $out/run.log || { echo "FAIL link sides after reset, see $out/run.log"; exit 1; }
