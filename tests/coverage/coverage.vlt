`verilator_config
// primitive models and testbenches are not measured; coverage counters also make the
// clock-select function of MULT18X18D impure, which verilator then refuses in a sensitivity list
coverage_off -file "*rtl/sim/*"
coverage_off -file "*tests/*"
