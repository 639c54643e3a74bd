`verilator_config
// the package's helper functions read only some bits of their arguments
lint_off -rule UNUSEDSIGNAL -file "*/rtl/common/dedup_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/rtl/common/dedup_pkg.sv"
