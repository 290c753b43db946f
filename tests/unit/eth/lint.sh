#!/bin/sh
# verilator lint of eth_port; the waivers are in lint.vlt
cd "$(dirname "$0")/../../.."
verilator --lint-only -Wall tests/unit/eth/lint.vlt rtl/pkg/awash_pkg.sv rtl/eth/eth_pkg.sv \
  $(ls rtl/eth/*.sv | grep -v eth_pkg.sv) rtl/sim/bram_check.sv rtl/sim/ecp5/IDDRX1F.v rtl/sim/ecp5/ODDRX1F.v --top-module eth_port
