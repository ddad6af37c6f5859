#!/bin/sh
# Scan shift through every chain of a stitched netlist, in Icarus Verilog
#
# usage: scripts/scan_sim.sh NETLIST|ODB OUTDIR [--chains REPORT] [--cut CHAIN]

set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST|ODB OUTDIR [--chains REPORT] [--cut CHAIN]" >&2
  exit 2
fi
input=$(realpath "$1")
out=$(realpath -m "$2")
shift 2
report=$(dirname "$input")/../reports/scan_chains.txt
cut=""
while [ $# -gt 0 ]; do
  case $1 in
    --chains) report=$2; shift 2 ;;
    --cut) cut=$2; shift 2 ;;
    *) echo "error: unknown option $1" >&2; exit 2 ;;
  esac
done

project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
start=$(date +%s)

# netlist, written from the database when one is given
case $input in
  *.odb)
    netlist=$out/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$out/write_netlist.tcl"
    if ! openroad -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1; then
      tail -5 "$out/write_netlist.log" >&2
      echo "error: no netlist written from $input" >&2
      exit 1
    fi
    echo "scan: netlist $netlist, written from $input"
    ;;
  *)
    netlist=$input
    echo "scan: netlist $netlist"
    ;;
esac

# The stitch names the net behind each scan_in buffer, and only the chain's
# first flop loads it. Leaving that SI open must fail the chain.
if [ -n "$cut" ]; then
  pin=".SI(scan_in_${cut}_buffered)"
  found=$(grep -cF "$pin" "$netlist" || true)
  if [ "$found" != 1 ]; then
    echo "error: $pin found $found times in $netlist, so chain $cut cannot be cut" >&2
    exit 1
  fi
  sed "s/\.SI(scan_in_${cut}_buffered)/.SI()/" "$netlist" > "$out/netlist_cut.v"
  netlist=$out/netlist_cut.v
  echo "scan: chain $cut cut at the SI pin of its first flop, in $netlist"
fi

# expected lengths from the stitch's report
echo "scan: chain lengths from $report"
awk '$1 ~ /^[0-9]+$/ && NF >= 3 { if ($1 != count) exit 1; printf "%x\n", $3; count++ }
     END { if (count != 16) exit 1 }' count=0 "$report" > "$out/lengths.hex" || {
  echo "error: $report does not list chains 0 to 15 in order" >&2
  exit 1
}

# models and compile
"$project/scripts/sim_cells.sh" "$netlist" "$out/cells" > "$out/files.txt"
ls "$project"/tb/models/*.sv >> "$out/files.txt"
if ! iverilog -g2012 -s scan_tb -o "$out/scan.vvp" "$project/tb/scan_tb.v" "$netlist" \
    -c "$out/files.txt" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20 >&2
  echo "error: Icarus could not compile the netlist, see $out/compile.log" >&2
  exit 1
fi
compiled=$(date +%s)
echo "scan: prepared and compiled in $((compiled - start)) s"

# shift
vvp -n "$out/scan.vvp" "+lengths=$out/lengths.hex" > "$out/run.log" 2>&1 || true
finished=$(date +%s)
grep '^scan\|^SCAN' "$out/run.log"
echo "scan: simulated in $((finished - compiled)) s, log $out/run.log"
tail -n 20 "$out/run.log" | grep -q '^SCAN PASS$'
