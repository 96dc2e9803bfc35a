`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/fla_pkg.sv"
lint_off -file "*sim/ecp5/*"
