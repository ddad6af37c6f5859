#!/usr/bin/env bash
# Yosys cell counts of the fill and drain units: generic cells after synth,
# then mapped to ASAP7 RVT at the SS corner with the flow's dont-use list.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/fill/cells
mkdir -p "$work"
cd "$root"
export TMPDIR=/tmp

lib=$FLOW_HOME/platforms/asap7/lib/NLDM
seq_lib=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
icg_lib=$lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
ram_lib=$lib/fakeram7_2048x39.lib
logic_libs=(
  "$lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
  "$lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
  "$lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
  "$lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
)
map_libs=""
for file in "$seq_lib" "${logic_libs[@]}"; do
  map_libs+=" -liberty $file"
done

printf '%-14s %8s %8s %8s %10s\n' unit generic flops mapped um2
for unit in cell_perm scatter bank_merge sram_2048x39 drain pair; do
  yosys -q -l "$work/$unit.log" -p "
    read_liberty -lib $icg_lib
    read_liberty -lib $ram_lib
    read_slang rtl/t2_demap_pkg.sv rtl/clock_gate.sv rtl/$unit.sv
    synth -top $unit
    tee -o $work/$unit.generic stat
    chformal -remove
    dfflibmap -dont_use DFFHQx4* -liberty $seq_lib
    abc $map_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
    opt_clean
    tee -o $work/$unit.mapped stat $map_libs -liberty $icg_lib
  " > /dev/null
  printf '%-14s %8s %8s %8s %10s\n' "$unit" \
    "$(grep -m1 -E ' cells$' "$work/$unit.generic" | awk '{print $1}')" \
    "$(grep -E '\$_(S?DFF|DFFE|SDFFC?E)' "$work/$unit.generic" | awk '{sum += $1} END {print sum + 0}')" \
    "$(grep -m1 -E ' cells$' "$work/$unit.mapped" | awk '{print $1}')" \
    "$(grep -m1 -i 'chip area' "$work/$unit.mapped" | awk '{print $NF}')"
done
