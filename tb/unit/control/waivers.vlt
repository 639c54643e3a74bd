`verilator_config
// functions of the frozen package read only some bits of their arguments
lint_off -rule UNUSEDSIGNAL -file "*/rtl/common/dedup_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/rtl/common/dedup_pkg.sv"
// testbench code: blocking assignments and initial values in behavioural processes,
// delays set at run time, monitors on design nets, fields read through the hierarchy
lint_off -rule BLKSEQ -file "*/tb/unit/control/*"
lint_off -rule PROCASSINIT -file "*/tb/unit/control/*"
lint_off -rule ZERODLY -file "*/tb/unit/control/*"
lint_off -rule SYNCASYNCNET -file "*/tb/unit/control/*"
lint_off -rule UNUSEDSIGNAL -file "*/tb/unit/control/mdio_phy_model.sv"
