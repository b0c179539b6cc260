`verilator_config
// Shared packages and crossing cells carry constants and names that these
// units do not use
lint_off -rule UNUSEDPARAM -file "*rp_pkg.sv"
lint_off -rule WIDTHEXPAND -file "*rp_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rp_secded_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rp_secded_pkg.sv"
lint_off -rule DECLFILENAME -file "*rp_cdc.sv"
// The core registers keep state through a core reset on the hard reset
// alone, and sample the core reset through a synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/rp_core_regs.sv"
