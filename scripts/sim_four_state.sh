#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${FOUR_STATE_DIR:-build/four_state}
mkdir -p "$work"

# DESIGN SOURCES
design_files=$(python3 -c '
import glob, json
for pattern in json.load(open("design.json"))["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise SystemExit("design.json: no file matches " + pattern)
    print("\n".join(matches))
')

# COMPILE
# The kit ships no simulation model of the LVT clock gate, so the driver brings its own.
if ! iverilog -g2012 -o "$work/four_state.vvp" -s narva_prn_four_state_tb \
    $design_files \
    rtl/models/fakeram7_64x28.v \
    rtl/models/fakeregfile_64x64.v \
    tests/cases/ICGx1_ASAP7_75t_L.v \
    tests/cases/narva_prn_four_state_tb.v; then
  echo "sim_four_state: FAIL, the design did not compile in Icarus" >&2
  exit 1
fi

# RUN
status=0
vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || status=$?
cat "$work/four_state.log"

if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$work/four_state.log")" != "FOUR-STATE PASS" ]; then
  echo "sim_four_state: FAIL, a control output is unknown after reset or the run did not finish (see $work/four_state.log)" >&2
  exit 1
fi
echo "sim_four_state: PASS"
