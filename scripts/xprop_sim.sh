#!/bin/sh
# Four-state reset check of a gate-level netlist in Icarus Verilog
#
# usage: scripts/xprop_sim.sh NETLIST OUTDIR [--no-power-up-rst-n]

set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST OUTDIR [--no-power-up-rst-n]" >&2
  exit 2
fi
netlist=$(realpath "$1")
out=$2
shift 2
plusargs=""
for option in "$@"; do
  case $option in
    --no-power-up-rst-n) plusargs="+no_power_up_rst_n" ;;
    *) echo "error: unknown option $option" >&2; exit 2 ;;
  esac
done

project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
echo "xprop: netlist $netlist"

# models
"$project/scripts/sim_cells.sh" "$netlist" "$out/cells" > "$out/files.txt"
ls "$project"/tb/models/*.sv >> "$out/files.txt"

# compile
start=$(date +%s)
if ! iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" "$project/tb/xprop_tb.v" "$netlist" \
    -c "$out/files.txt" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20 >&2
  echo "error: Icarus could not compile the netlist, see $out/compile.log" >&2
  exit 1
fi
compiled=$(date +%s)
echo "xprop: compiled in $((compiled - start)) s"

# run
vvp -n "$out/xprop.vvp" $plusargs > "$out/run.log" 2>&1 || true
finished=$(date +%s)
grep '^xprop\|^XPROP' "$out/run.log"
echo "xprop: simulated in $((finished - compiled)) s, log $out/run.log"
tail -n 20 "$out/run.log" | grep -q '^XPROP PASS$'
