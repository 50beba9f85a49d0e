#!/bin/bash
set -euo pipefail
level=$1
run_dir=$(realpath -m "$2")
netlist=${3:-}
build=build/$level
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${LEC_THREADS:-4}

# RUN FOLDER
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder and reads everything from in/.
rm -rf "$run_dir"
mkdir -p "$run_dir/in/lib"
sed "s/@THREADS@/$threads/" tools/lec_$level.yaml > "$run_dir/job.yaml"

# LIBRARIES
libraries=()
for vt in R L SL; do
  for group in INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
boxes=()
if [ "$level" = ibuf_top ]; then
  boxes=(ibuf_port fakeram_256x128 fakeram7_256x32 fakeregfile_128x64)
  for macro in "${boxes[@]:1}"; do
    libraries+=("$platform/lib/NLDM/$macro.lib")
  done
fi
cp "${libraries[@]}" "$run_dir/in/lib/"

# NETLIST
if [ -z "$netlist" ]; then
  LEVEL=$level BUILD_DIR=$build PLATFORM_DIR=$platform LEC_NETLIST=$run_dir/in/net.v LEC_STAGE=${LEC_STAGE:-9_eco} \
    ${PNR:-laypnr} -exit -no_init -no_splash -threads "$threads" -log "$run_dir/netlist.log" tools/lec_netlist.tcl > /dev/null
else
  cp "$netlist" "$run_dir/in/net.v"
fi

# REFERENCE
# Sources in the order that synthesis reads them.
sources=(rtl/ibuf_pkg.sv rtl/ibuf_crc_pkg.sv)
for file in rtl/*.sv; do
  case " ${sources[*]} " in
    *" $file "*) ;;
    *) sources+=("$file") ;;
  esac
done
options=()
for library in "${libraries[@]}"; do
  options+=(--lib "$library")
done
for box in "${boxes[@]}"; do
  options+=(--blackbox "$box")
done
${SYNTH:-gatesyn} ref --top "$level" "${options[@]}" --remove-port scan_out --ignore-assertions --threads "$threads" \
  --findings "$run_dir/in/ref.findings" -o "$run_dir/in/ref.v" "${sources[@]}" > "$run_dir/ref.log" 2>&1

# HINTS
cp -r "$build/stages" "$run_dir/in/stages"

# CHECK
# Only exit 0 passes. A real fault can also end as 2, no answer.
cd "$run_dir"
start=$(date +%s)
status=0
${LEC:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
echo "equivalence of $level: exit $status after $(( $(date +%s) - start )) s, see $run_dir/run.log"
grep -h 'Verdict' run.log || tail -n 5 run.log
exit $status
