`verilator_config
// package constants and helpers that not every unit uses
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/*"
// behavioral primitive models carry every parameter and port of the device cell
lint_off -rule UNUSEDPARAM -file "*rtl/sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sim/ecp5/*"
lint_off -rule BLKSEQ -file "*rtl/sim/ecp5/*"
lint_off -rule ZERODLY -file "*rtl/sim/ecp5/*"
// the block RAM checker keeps its tallies in blocking assignments
lint_off -rule BLKSEQ -file "*rtl/sim/bram_check.sv"
// device primitives leave unused outputs open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/awash_top.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/clock/clock_tree.sv"
// the shared timing and parameter-control structs reach every unit whole
lint_off -rule UNUSEDSIGNAL -file "*" -match "*not used: 'tm'*"
lint_off -rule UNUSEDSIGNAL -file "*" -match "*not used: 'param_ctl'*"
// the commit state is never reset, so a clk_proc reset cannot bring back an older set
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/param_commit.sv" -match "*'rst'*"
// the multiplier product is 36 bits, the filter keeps the 32 that can be nonzero
lint_off -rule UNUSEDSIGNAL -file "*rtl/frontend/filter_multiplier.sv" -match "*'product_full'*"
// status outputs kept for probing in simulation
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/awash_top.sv" -match "*'link_up'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/clock/clock_supervisor.sv" -match "*_sync_busy'*"
// busy and the divider resets are asserted asynchronously and released synchronously
lint_off -rule SYNCASYNCNET -file "*" -match "*rst_proc*"
lint_off -rule SYNCASYNCNET -file "*" -match "*link_div_rst*"
lint_off -rule SYNCASYNCNET -file "*" -match "*u_reset__rst_out*"
// per-unit timing copies: a unit that takes only the slot leaves the rest to be trimmed
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/awash_core.sv" -match "*'tm_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/awash_core.sv" -match "*'pc_*"
// configuration state is initialized at declaration and never reset by design
lint_off -rule PROCASSINIT
