#!/usr/bin/env bash
set -u
design=$1
out=$2
mkdir -p "$out"
python3 - "$design" "$out" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
files = design["files"] + [f for f in design["bench"]["files"] if f not in design["files"]]
files += ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_256x32.sv", "tb/macros/fakeregfile_128x64.sv",
          "tb/cells/ICGx1_ASAP7_75t_R.sv"]
open(f"{sys.argv[2]}/files.f", "w").write("\n".join(files) + "\n")
open(f"{sys.argv[2]}/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
PY
passed=0
failed=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' =' ',_')
  if "${SIM:-poppy}" sim -f "$out/files.f" --top ibuf_tb --seed 1 $args +period_ns=0.64 > "$out/$name.log" 2>&1 \
     && tail -1 "$out/$name.log" | grep -q "BENCH PASS"; then
    passed=$((passed + 1))
    echo "pass $args"
  else
    failed=$((failed + 1))
    echo "FAIL $args (see $out/$name.log)"
  fi
done < "$out/runs.txt"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
