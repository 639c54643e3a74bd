`verilator_config
// the package's signature helpers take all 64 bits and use a slice
lint_off -rule UNUSEDSIGNAL -file "*/rtl/common/dedup_pkg.sv"
