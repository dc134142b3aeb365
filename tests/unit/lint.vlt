`verilator_config
lint_off -rule UNUSEDPARAM -file "*cdlr_pkg.sv"
