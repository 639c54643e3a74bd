`verilator_config
lint_off -rule UNUSEDPARAM -file "*dedup_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*dedup_pkg.sv"
lint_off -file "*sim/models/*"
lint_off -rule ZERODLY -file "*sim/models/*"
