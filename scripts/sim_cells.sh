#!/bin/sh
# Kit cell models in the flavours a netlist uses, for gate-level simulation
#
# usage: scripts/sim_cells.sh NETLIST OUTDIR
# Prints the model files, one a line.

set -eu

netlist=$1
out=$2
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
if [ -z "$flavours" ]; then
  echo "error: no ASAP7 cells in $netlist" >&2
  exit 1
fi

# Only the RVT models are installed, and the other flavours share their
# function, so each flavour is a renamed copy. Flip-flop and latch outputs get
# 10 ps, because the cells have no delay and a clock that passes a gate or a
# tree buffer would otherwise race the data launched on the same edge.
for flavour in $flavours; do
  for model in "$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit"/empty.v; do
    copy=$out/$(basename "$model" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (Q\(N\?\), int_fwire_IQ\(N\?\));/\1buf #0.01 (Q\2, int_fwire_IQ\3);/' \
        "$model" > "$copy.tmp"
    mv "$copy.tmp" "$copy"
    echo "$copy"
  done
done
