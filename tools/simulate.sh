#!/usr/bin/env bash
# Simulator run for the check scripts

set -uo pipefail

if [ $# -ne 4 ]; then
    echo "simulate: wanted FILES.f TOP SEED LOG, got: $*" >&2
    exit 2
fi
files=$1
top=$2
seed=$3
log=$4
limit=${SIM_TIME_LIMIT:-300}

if ! command -v poppy > /dev/null; then
    echo "simulate: poppy is not installed" | tee "$log" >&2
    exit 2
fi

# Take further tops from TOP, and plusargs and a time scale from the environment
tops=()
for name in $top; do
    tops+=(--top "$name")
done
read -r -a plusargs <<< "${SIM_PLUSARGS:-}"
timescale=()
if [ -n "${SIM_TIMESCALE:-}" ]; then
    timescale=(--timescale "$SIM_TIMESCALE")
fi

# Run in four states from X, without the cells' timing
timeout "$limit" poppy sim -f "$files" "${tops[@]}" --seed "$seed" -nospecify "${timescale[@]}" \
    --threads "${SIM_THREADS:-2}" "${plusargs[@]}" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "simulate: stopped after $limit s" | tee -a "$log" >&2
fi
exit $status
