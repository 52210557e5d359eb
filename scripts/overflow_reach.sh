#!/usr/bin/env bash
# Overflow reach run

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
design=designs/trr_error_overflow.json
work=build/trr_error_overflow/reach
kit=${KIT:-build/kit/asap7}
simulate=${SIMULATE:-tools/simulate.sh}
test=${REACH_TEST:-error_clear}
seed=${REACH_SEED:-1}
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Check the inputs
for input in "$design" build/trr_error_overflow/src/patched.done "$cells" model/fakeram_256x64.sv \
    tests/overflow_reach.sv; do
    if [ ! -e "$input" ]; then
        echo "overflow_reach: FAIL  missing $input"
        exit 2
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Copy the clock gate's cell model under the flavour's name
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" > "$work/cells_L.v"

# Write the file list from the design's sources and bench
# The cell models come last, because their `timescale 1ns/10ps would carry over to the files after them and round
# the bench's 0.625 ns clk half period to 0.63 ns.
{
    echo "$root/model/fakeram_256x64.sv"
    python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for source in design["files"] + design["bench"]["files"]:
    print(sys.argv[2] + "/" + source)
' "$design" "$root"
    echo "$root/tests/overflow_reach.sv"
    echo "$root/$work/cells_L.v"
} > "$work/files.f"

# Take the clock period and time scale that the bench runs with
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
timescale=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' "$design")

# Run the bench with the monitor beside it
log=$work/sim.log
echo "overflow_reach: +test=$test ${REACH_PLUSARGS:-}, seed $seed, log in $log"
SIM_PLUSARGS="+test=$test +period_ns=$period ${REACH_PLUSARGS:-}" SIM_TIMESCALE=$timescale \
    "$simulate" "$work/files.f" "trr_tb overflow_reach" "$seed" "$log"
status=$?

# Report the counts and the verdict
grep '^reach:' "$log" | sed 's/^/overflow_reach: /'
if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log" \
    || ! grep -q '^reach: every case reached' "$log"; then
    echo "overflow_reach: FAIL  (simulator exit $status, see $log)"
    exit 1
fi
echo "overflow_reach: PASS"
