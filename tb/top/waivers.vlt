`verilator_config
// the design and the cell models are linted on their own; here only the bench
lint_off -file "*rtl/*"
lint_off -file "*sim/models/*"
// bench processes are timed code with blocking assignments by intent
lint_off -rule BLKSEQ -file "*tb/top/tb_top.sv"
lint_off -rule BLKSEQ -file "*tb/top/tb_frame_sizes.svh"
lint_off -rule BLKSEQ -file "*tb/top/tb_mdio_reset.svh"
// bench state starts from a declared value and is then updated by its process
lint_off -rule PROCASSINIT -file "*tb/top/tb_top.sv"
// tap, port and loop indices are ints, and register reads use some bits only
lint_off -rule UNUSEDSIGNAL -file "*tb/top/*" -match "*Bits of*"
