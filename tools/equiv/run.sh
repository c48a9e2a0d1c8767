#!/bin/bash
# Equivalence of a layout netlist with the RTL
#
# tools/equiv/run.sh NETLIST WORK_DIR STAGES_DIR RTL_FILES..
set -euo pipefail

netlist=$1 work=$2 stages=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$PWD
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
threads=${THREADS:-4}
wall=${EQUIV_WALL_S:-3600}

# Work in the real folder, because the checker refuses paths through links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "equiv: $netlist against the RTL in $work"

# Collect the slow-corner libraries, macros last
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
  for group in INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120; do
    libs+=("$lib_dir/asap7sc7p5t_${group%%:*}_${vt}_SS_nldm_${group##*:}.lib.gz")
  done
done
libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeregfile_64x64.lib")
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# Write the reference without the scan outputs
echo "equiv: writing the reference"
gatesyn ref --top ingot_rtmr "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+ingot_rtmr\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[15:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv: scan_out declaration not found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY

# Fill in the job
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$hints|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  "$here/job.yaml.in" > "$work/job.yaml"

# Prove
echo "equiv: running the checker (wall budget ${wall} s)"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
cd "$root"
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status)"
  exit 1
fi
echo "equiv: PASS"
