#!/bin/bash
set -u

timer=${TIMER:-sta}
threads=${FLAT_THREADS:-4}
export FLAT_OUT=${FLAT_OUT:-build/flat}
mkdir -p "$FLAT_OUT"

# SESSIONS
status=0
development=0
for session in func/slow func/fast shift/slow shift/fast; do
  mode=${session%/*}
  corner=${session#*/}
  log=$FLAT_OUT/${mode}_${corner}.log
  start=$SECONDS
  FLAT_MODE=$mode FLAT_CORNER=$corner "$timer" -no_init -no_splash -threads "$threads" -exit checks/flat_timing.tcl > "$log" 2>&1
  code=$?
  echo "session $mode $corner: exit $code after $((SECONDS - start)) s, log $log"
  grep -h "^FLAT ERROR\|^Error\|^\[ERROR" "$log"
  case $code in
    0) ;;
    3) development=1 ;;
    *) status=1 ;;
  esac
done

# WORST SLACK
# Setup at the slow corner, hold at both. A result that a session did not
# print fails.
printf "%-6s %-6s %-6s %10s  %s\n" mode corner check "slack ps" status
for expected in "func slow setup" "func slow hold" "func fast hold" "shift slow setup" "shift slow hold" "shift fast hold"; do
  set -- $expected
  line=$(grep -h "^FLAT $expected " "$FLAT_OUT/${1}_${2}.log" 2>/dev/null | tail -1)
  if [ -z "$line" ]; then
    printf "%-6s %-6s %-6s %10s  %s\n" "$1" "$2" "$3" "-" missing
    status=1
    continue
  fi
  set -- $line
  printf "%-6s %-6s %-6s %10s  %s\n" "$2" "$3" "$4" "$5" "$6"
  [ "$6" = pass ] || status=1
done

if [ $development = 1 ]; then
  echo "DEVELOPMENT: placed netlists without parasitics, never a pass"
  exit 3
fi
if [ $status = 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $status
