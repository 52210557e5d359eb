#!/usr/bin/env bash
# Macro enable share

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
design=designs/trr_error_overflow.json
work=build/trr_error_overflow/enables
kit=${KIT:-build/kit/asap7}
simulate=${SIMULATE:-tools/simulate.sh}
test=${ENABLES_TEST:-workload}
seed=${ENABLES_SEED:-1}
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
liberty=$kit/lib/NLDM/fakeram_256x64.lib

# Check the inputs
for input in "$design" build/trr_error_overflow/src/patched.done "$cells" "$liberty" model/fakeram_256x64.sv \
    tests/macro_enables.sv; do
    if [ ! -e "$input" ]; then
        echo "macro_enables: FAIL  missing $input"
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
    echo "$root/tests/macro_enables.sv"
    echo "$root/$work/cells_L.v"
} > "$work/files.f"

# Take the clock period and time scale that the bench runs with
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
timescale=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' "$design")

# Run the bench with the monitor bound to every macro wrapper
log=$work/sim.log
echo "macro_enables: +test=$test, seed $seed, log in $log"
SIM_PLUSARGS="+test=$test +period_ns=$period" SIM_TIMESCALE=$timescale \
    "$simulate" "$work/files.f" "trr_tb" "$seed" "$log"
status=$?
if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    echo "macro_enables: FAIL  the run did not pass (simulator exit $status, see $log)"
    exit 1
fi

# Tabulate each macro's share and the saving of gating its clock
python3 - "$log" "$liberty" "$period" "$work/enables.tsv" <<'PYTHON'
import re
import sys

log, liberty, period_ns, table = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

# Read the clock pin's energy an edge
text = open(liberty).read()
pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{", text)
if not pin:
    sys.exit(f"macro_enables: FAIL  no clk pin in {liberty}")
depth = 1
end = pin.end()
while depth and end < len(text):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    end += 1
body = text[pin.end():end]
energy = {}
for edge in ("rise_power", "fall_power"):
    match = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
    if not match:
        sys.exit(f"macro_enables: FAIL  no {edge} on the clk pin of {liberty}")
    values = {float(value) for value in match.group(1).split(",")}
    if len(values) != 1:
        sys.exit(f"macro_enables: FAIL  {edge} of clk depends on the slew ({sorted(values)}), so no single figure")
    energy[edge] = values.pop()
cycle_pj = energy["rise_power"] + energy["fall_power"]
always_mw = cycle_pj / period_ns
print(f"macro_enables: clk pin {energy['rise_power']} pJ a rising and {energy['fall_power']} pJ a falling edge, "
      f"{always_mw:.3f} mW a macro at {period_ns} ns")

# Read the monitor's lines
rows = []
for line in open(log):
    if not line.startswith("enables:"):
        continue
    match = re.fullmatch(r"enables: (\S+) cycles (\d+) enabled (\d+)", line.strip())
    if not match:
        sys.exit(f"macro_enables: FAIL  cannot read: {line.strip()}")
    path, cycles, enabled = match.group(1), int(match.group(2)), int(match.group(3))
    if cycles == 0:
        sys.exit(f"macro_enables: FAIL  {path} saw no clk cycle after reset")
    instance = re.sub(r"^trr_tb\.dut\.", "", path)
    instance = re.sub(r"\.u_enables$", "", instance) + ".u_macro"
    rows.append((instance, cycles, enabled))
if len(rows) != 18:
    sys.exit(f"macro_enables: FAIL  {len(rows)} macros reported, not 18")

# Print and write the table
header = ("macro", "cycles", "enabled", "share_pct", "clock_mw", "gated_mw", "saving_mw")
lines = ["\t".join(header)]
print(f"{'macro':44s} {'cycles':>7s} {'enabled':>7s} {'share':>7s} {'clock':>7s} {'gated':>7s} {'saving':>7s}")
total_saving = 0.0
for instance, cycles, enabled in sorted(rows):
    share = enabled / cycles
    gated = always_mw * share
    saving = always_mw - gated
    total_saving += saving
    print(f"{instance:44s} {cycles:7d} {enabled:7d} {100 * share:6.1f}% {always_mw:7.3f} {gated:7.3f} {saving:7.3f}")
    lines.append(f"{instance}\t{cycles}\t{enabled}\t{100 * share:.2f}\t{always_mw:.4f}\t{gated:.4f}\t{saving:.4f}")
print(f"macro_enables: predicted saving of gating all 18 macro clocks {total_saving:.2f} mW")
for group, pattern in (("parameter buffer", "u_param_buffer"), ("pointer cache", "u_ptr_cache")):
    chosen = [row for row in rows if pattern in row[0]]
    share = sum(row[2] for row in chosen) / sum(row[1] for row in chosen)
    saving = sum(always_mw * (1 - row[2] / row[1]) for row in chosen)
    print(f"macro_enables: {group}, {len(chosen)} macros, enabled {100 * share:.1f}% of cycles, saving {saving:.2f} mW")
open(table, "w").write("\n".join(lines) + "\n")
print(f"macro_enables: table in {table}")
PYTHON
