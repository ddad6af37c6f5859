`verilator_config

// package constants that a single unit does not use
lint_off -rule UNUSEDPARAM -file "*t2_demap_pkg.sv"

// the old parity bit of a merged word is recomputed, never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/bank_merge.sv" -match "*sram_rdata*"

// port name fixed by the top level
lint_off -rule SYMRSVDWORD -file "*rtl/*.sv" -match "*abort*"

// the scatter counts cells, so the beat's last flag is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/scatter.sv" -match "*'beat_data'[80]*"
