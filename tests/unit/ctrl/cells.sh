#!/usr/bin/env bash
# Yosys cell counts of the control, AXI and output units, mapped to ASAP7 RVT
# at the SS corner with the flow's dont-use list.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/ctrl/cells
mkdir -p "$work"
cd "$root"
export TMPDIR=/tmp

lib=$FLOW_HOME/platforms/asap7/lib/NLDM
seq_lib=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
icg_lib=$lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
logic_libs=(
  "$lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
  "$lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  "$lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
  "$lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
)
abc_libs=""
stat_libs=""
for file in "$seq_lib" "${logic_libs[@]}"; do
  abc_libs+=" -liberty $file"
  stat_libs+=" -liberty $file"
done

# the macro counts as one cell
cat > "$work/fakeram_256x64_stub.v" <<'STUB'
(* blackbox *)
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [63:0] rd_out;
  input  [7:0]  addr_in;
  input         we_in;
  input  [63:0] wd_in;
  input         clk;
  input         ce_in;
endmodule
STUB

sources="rtl/t2_demap_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/async_fifo.sv rtl/requant.sv rtl/axi_reader.sv rtl/cmd_ctrl.sv rtl/llr_pack.sv rtl/llr_fifo.sv rtl/sram_256x64.sv"

run() {
  local name=$1
  shift
  yosys -q -l "$work/$name.log" -p "
    read_liberty -lib $icg_lib
    read_verilog -lib $work/fakeram_256x64_stub.v
    read_slang $sources $*
    chformal -remove
    synth -flatten -top $(echo "$*" | sed 's/.*--top \([a-z_0-9]*\).*/\1/')
    dfflibmap -dont_use DFFHQx4* -liberty $seq_lib
    abc $abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
    opt_clean
    tee -o $work/$name.stat stat $stat_libs -liberty $icg_lib
    write_verilog -noattr -noexpr $work/$name.v
  " > /dev/null
  printf '%-22s %8s cells  %10s um2\n' "$name" \
    "$(grep -m1 -E '^ +[0-9]+ +[0-9.]+ +cells$|cells$' "$work/$name.stat" | awk '{print $1}')" \
    "$(grep -m1 -i 'chip area' "$work/$name.stat" | awk '{print $NF}')"
}

run cmd_ctrl --top cmd_ctrl
run axi_reader --top axi_reader
run requant --top requant
run req_fifo --top async_fifo -G WIDTH=38 -G DEPTH_LOG2=2
run beat_fifo --top async_fifo -G WIDTH=82 -G DEPTH_LOG2=4
run llr_pack --top llr_pack
run llr_fifo --top llr_fifo
run sram_256x64 --top sram_256x64
run sync_2ff --top sync_2ff -G WIDTH=2
run clock_gate --top clock_gate
