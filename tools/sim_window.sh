#!/bin/sh
set -u
log=$1
saif=$2
from_ps=$(awk -v t="$3" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
to_ps=$(awk -v t="$4" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
shift 4
includes=
for folder in ${SIM_INCLUDE:-tb}; do
  includes="$includes -I $folder"
done
status=${log%.log}.status
rm -f "$saif" "$status"

# bench clock period
# The bench reads the first +period_ns and runs at 1.25 ns without one.
period_ns=1.25
for argument in "$@"; do
  case $argument in
    +period_ns=*)
      period_ns=${argument#+period_ns=}
      break
      ;;
  esac
done
period_ps=$(awk -v t="$period_ns" 'BEGIN { printf "%d", t * 1000 + 0.5 }')
if [ "$period_ps" -le 0 ]; then
  echo "window run $log: no clock period in +period_ns=$period_ns"
  exit 1
fi

${POPPY:-poppy} sim --top ukiah_ls_tb --threads ${SIM_THREADS:-4} --timescale 1ns/1ps $includes \
  --two-state=random:${SIM_SEED:-1} --two-state-module fakeram7_64x256 \
  --activity "$saif" --activity-scope ukiah_ls_tb.dut --activity-from "$from_ps" -timeout "$to_ps" \
  --status "$status" --status-ended "$@" > "$log" 2>&1

# The run must stop on the time limit, within one clock period of the window's end, and
# without an error. The status holds the error count, then how the run ended and the last
# time simulated.
errors=$(awk 'NR == 1 { print $2 }' "$status" 2>/dev/null)
ended=$(awk 'NR == 2 { print $1 }' "$status" 2>/dev/null)
last=$(awk 'NR == 2 { print $2 }' "$status" 2>/dev/null)
if [ "$errors" != 0 ] || [ "$ended" != timeout ] || [ $(( to_ps - ${last:-0} )) -gt "$period_ps" ] || [ ! -s "$saif" ]; then
  echo "window run $log: errors ${errors:-none}, ended ${ended:-unknown} at ${last:-unknown} ps, expected the limit $to_ps ps within $period_ps ps"
  tail -5 "$log"
  exit 1
fi
