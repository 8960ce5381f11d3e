#!/bin/sh
# ============================================================================
# scan_shift.sh
# Gate-level scan shift through every chain
# ============================================================================
set -u
cd "$(dirname "$0")/.." || exit 2

edit=
out=build/scan/run
while getopts e:o: option; do
  case $option in
    e) edit=$OPTARG ;;
    o) out=$OPTARG ;;
    *) echo "usage: scan_shift.sh [-e EDIT.sed] [-o DIR] [NETLIST [CHAIN_REPORT]]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
netlist=${1:-build/flow/4_place.v}
report=${2:-$(dirname "$netlist")/scan_chains.rpt}
start=$(date +%s)

# Exit 1 when a chain is wrong, 2 when the check cannot run
cannot_run() {
  echo "SCAN SHIFT FAIL: $1"
  exit 2
}

for tool in python3 iverilog vvp timeout; do
  command -v $tool >/dev/null || cannot_run "$tool is not installed"
done
[ -f "$netlist" ] || cannot_run "no netlist $netlist"
[ -f "$report" ] || cannot_run "no chain report $report"
[ -z "$edit" ] || [ -f "$edit" ] || cannot_run "no edit $edit"

# Snapshot
# The flow can rewrite its netlist at any time, so the copies are what is tested.
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/scan_chains.rpt" "$out/cells.v" "$out/lengths.args" \
  "$out/trace.log" "$out/build.log" "$out/sim.vvp" "$out/sim.log"
cp "$report" "$out/scan_chains.rpt" || cannot_run "cannot copy $report"
if [ -n "$edit" ]; then
  sed -f "$edit" "$netlist" > "$out/netlist.v" || cannot_run "sed -f $edit failed"
  cmp -s "$netlist" "$out/netlist.v" && cannot_run "$edit changed nothing in $netlist"
else
  cp "$netlist" "$out/netlist.v" || cannot_run "cannot copy $netlist"
fi
echo "netlist $netlist${edit:+ edited by $edit}, chain report $report"

# Chains traced in the netlist
python3 scripts/scan_netlist.py "$out/netlist.v" "$out/scan_chains.rpt" "$out" > "$out/trace.log" 2>&1
trace=$?
cat "$out/trace.log"
[ $trace -le 1 ] || cannot_run "the netlist or its chain report cannot be read"
[ -s "$out/lengths.args" ] || cannot_run "no chain lengths were read from $report"

# Build
if ! iverilog -g2012 -I tb -s scan_shift_tb -o "$out/sim.vvp" \
    "$out/cells.v" "$out/netlist.v" tb/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  cannot_run "the bench does not build; see $out/build.log"
fi

# Shift, with every chain at its reported length
timeout 900 vvp -n "$out/sim.vvp" $(cat "$out/lengths.args") > "$out/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$out/sim.log"
[ $status -eq 0 ] || cannot_run "the simulation stopped with status $status"
grep -q "^SCAN SHIFT \(PASS\|FAIL\)" "$out/sim.log" || cannot_run "the simulation gave no verdict"

echo "run time $(($(date +%s) - start)) s"
if [ $trace -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$out/sim.log" && ! grep -q "^SCAN SHIFT FAIL" "$out/sim.log"; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
echo "SCAN SHIFT FAIL"
exit 1
