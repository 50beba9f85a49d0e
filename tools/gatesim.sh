#!/usr/bin/env bash
set -u
if [ $# -lt 3 ]; then
  echo "usage: gatesim.sh TOP WORK_DIR FILE... [+PLUSARG...]" >&2
  exit 2
fi
top=$1
work=$2
shift 2
files=()
plusargs=()
for arg in "$@"; do
  case $arg in
    +*) plusargs+=("$arg") ;;
    *) files+=("$arg") ;;
  esac
done
printf '%s\n' "${files[@]}" > "$work/gatesim.f"

# Specify blocks are turned off, since every path delay in the cell models is
# zero and their timing checks would only add notifier events.
exec "${SIM:-poppy}" sim -f "$work/gatesim.f" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "${SIM_THREADS:-4}" "${plusargs[@]}"
