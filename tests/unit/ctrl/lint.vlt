`verilator_config
// shared package constants used by other units
lint_off -rule UNUSEDPARAM -file "*t2_demap_pkg.sv"
// address bits [1:0] of a configuration packet are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/cmd_ctrl.sv" -match "*'word'[1:0]*"
// only the tag fields of the block context reach the beat
lint_off -rule UNUSEDSIGNAL -file "*rtl/llr_pack.sv" -match "*'in_ctx'*"
// the sequencer and the burst generator each read only part of a queue entry
lint_off -rule UNUSEDSIGNAL -file "*rtl/cmd_ctrl.sv" -match "*'head'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cmd_ctrl.sv" -match "*'gen_block'*"
// a point always carries an even number of LLRs
lint_off -rule UNUSEDSIGNAL -file "*rtl/llr_pack.sv" -match "*'in_count'[0]*"
