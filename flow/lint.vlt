`verilator_config
lint_off -rule UNUSEDPARAM -file "*/rtl/common/dedup_pkg.sv"
lint_off -file "*/sim/models/*"
