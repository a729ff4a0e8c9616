#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${SCAN_SIM_DIR:-build/scan-sim}
mkdir -p "$work"
started=$(date +%s)

fail() {
  echo "sim_scan_shift: FAIL, $*" >&2
  exit 1
}

# NETLIST
# SCAN_NETLIST takes a netlist as it stands. Otherwise one is written from SCAN_ODB.
if [ -n "${SCAN_NETLIST:-}" ]; then
  netlist=$SCAN_NETLIST
  [ -f "$netlist" ] || fail "no netlist at $netlist"
else
  odb=${SCAN_ODB:-build/narva_prn/results/asap7/narva_prn/base/3_place.odb}
  [ -f "$odb" ] || fail "no database at $odb"
  netlist=$work/narva_prn.v
  rm -f "$netlist"
  SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_splash -threads 1 -exit scripts/scan_netlist.tcl \
    > "$work/netlist.log" 2>&1 || fail "OpenROAD did not write the netlist (see $work/netlist.log)"
  [ -s "$netlist" ] || fail "OpenROAD wrote no netlist (see $work/netlist.log)"
  echo "sim_scan_shift: netlist of $odb"
fi

# CHAIN TRACE
trace=$(python3 scripts/scan_chains.py "$netlist") || fail "the chains of $netlist cannot be traced"
read -ra plusargs <<< "$trace"

# CELL MODELS
# Zero-delay models are built from the TT Liberty of each threshold voltage in the netlist. The clock gate's
# Liberty has only a state table, so its model comes from tests/cases.
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
models=$work/cells.v
read_commands=""
for suffix in $(grep -oE '_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  case $suffix in
    R) vt=RVT ;;
    L) vt=LVT ;;
    SL) vt=SLVT ;;
  esac
  for library in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    [ -f "$libraries/asap7sc7p5t_$library" ] || fail "no Liberty file $libraries/asap7sc7p5t_$library"
    read_commands+="read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$library; "
  done
done
[ -n "$read_commands" ] || fail "$netlist holds no ASAP7 standard cell"
yosys -q -l "$work/models.log" -p "$read_commands write_verilog -noattr $models" > /dev/null \
  || fail "Yosys did not build the cell models (see $work/models.log)"

# COMPILE
iverilog -g2012 -o "$work/scan_shift.vvp" -s narva_prn_scan_shift_tb \
  "$netlist" \
  "$models" \
  rtl/models/fakeram7_64x28.v \
  rtl/models/fakeregfile_64x64.v \
  tests/cases/ICGx1_ASAP7_75t_L.v \
  tests/cases/narva_prn_scan_shift_tb.v \
  > "$work/compile.log" 2>&1 || { cat "$work/compile.log" >&2; fail "the netlist did not compile in Icarus"; }

# SIMULATE
# A whole run takes about a minute. The time-out only guards against a hang.
status=0
timeout 1800 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/scan_shift.log" 2>&1 || status=$?
grep -E '^(chain|FAIL)' "$work/scan_shift.log" || true
elapsed=$(( $(date +%s) - started ))

if [ "$status" -ne 0 ] || ! grep -qx 'SCAN SHIFT PASS' "$work/scan_shift.log"; then
  failed=$(grep -E '^chain [0-9]+: .*FAIL$' "$work/scan_shift.log" | cut -d: -f1 | paste -sd, - || true)
  [ -n "$failed" ] || fail "the simulation did not finish (see $work/scan_shift.log)"
  fail "$failed did not shift the pattern back (see $work/scan_shift.log)"
fi
echo "sim_scan_shift: PASS, every chain shifts in ${elapsed} s"
