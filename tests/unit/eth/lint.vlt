`verilator_config
// flip-flop initial values are the configuration defaults
lint_off -rule PROCASSINIT -file "*rtl/eth/*"
// the i/o cell models carry a timescale and the rtl does not
lint_off -rule TIMESCALEMOD
// the shared package and the cell models are linted with their own units
lint_off -file "*rtl/sim/ecp5/*"
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/awash_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/awash_pkg.sv"
// the block RAM checker is linted with the image
lint_off -file "*rtl/sim/bram_check.sv"
