`verilator_config
// shared packages hold constants for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"
