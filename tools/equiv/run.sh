#!/bin/bash
# Equivalence of a layout netlist with the RTL
#
# tools/equiv/run.sh NETLIST WORK_DIR STAGES_DIR RTL_FILES..
set -uo pipefail

netlist=$1 work=$2 stages=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
threads=${THREADS:-4}
wall=${EQUIV_WALL_S:-300}
top=${EQUIV_TOP:-ingot_rtmr}
x_reviewed=${EQUIV_X_FINDINGS:-$here/x_findings.txt}

verdict() {
  echo "equiv: $1 $netlist: $2"
  exit "$3"
}

# Refuse a netlist older than the RTL, since the proof would compare two versions
for file in "$@"; do
  if [ "$file" -nt "$netlist" ]; then
    verdict FAIL "$file is newer than the netlist, rebuild it first" 5
  fi
done
[ -d "$stages" ] || verdict FAIL "no synthesis stages in $stages" 5

# Work in the real folder, because the checker refuses paths through links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log" "$work"/eqcheck.work.*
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
if ! gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1; then
  tail -20 "$work/ref.log"
  verdict FAIL "the reference could not be written (see $work/ref.log)" 4
fi

# Check that the x sources of the RTL are the reviewed ones, read with the top module's name as TOP
grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' "$work/in/findings.txt" | sed "s/ in $top\$/ in TOP/" | sort \
  > "$work/x_findings.txt"
if ! diff -u "$x_reviewed" "$work/x_findings.txt"; then
  verdict FAIL "the RTL's x sources differ from $x_reviewed" 4
fi

# Copy the netlist with scan_out turned into an inner wire
if ! python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+" + re.escape(sys.argv[3]) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[15:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv: scan_out declaration not found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY
then
  verdict FAIL "the netlist could not be copied" 3
fi

# Fold the clock tree stage's copies of the TX FIFO entry gates back into their originals
# The checker pairs clock gates with the reference one to one, so the copies would be left without a partner. The
# script first checks that each copy has its original's cell and clock, and its enable and test enable from the
# same nets; where the layout's repair drives a copy's pin from another net, that pair of nets is proven equal first.
rm -rf "$work/prove"
if ! python3 "$here/fold_gates.py" "$work/in/net.v" "$work/in/net_folded.v" "$work/pairs.txt"; then
  verdict FAIL "the clock gate copies could not be folded" 3
fi
if [ -s "$work/pairs.txt" ] && ! "$here/prove_nets.sh" "$work/in/net.v" "$top" "$work/pairs.txt" "$work/prove"; then
  verdict FAIL "the enables of the clock gate copies could not be proven equal to their originals'" 3
fi
mv "$work/in/net_folded.v" "$work/in/net.v"

# Fill in the job
cp -r "$stages" "$work/in/stages"
liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|'in/stages'|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
  "$here/job.yaml.in" > "$work/job.yaml"

# Prove
echo "equiv: running the checker on $threads threads (wall budget ${wall} s)"
cd "$work"
start=$SECONDS
eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$((SECONDS - start))
grep -v "search is at work" run.log | tail -8 | cut -c1-400

# Pass only on exit 0 with a report that agrees
result=$(python3 -c "import json; print(json.load(open('report.json'))['verdict'])" 2>/dev/null || echo "no report")
if [ $status -eq 0 ] && [ "$result" = EQUIVALENT ]; then
  verdict PASS "EQUIVALENT in ${seconds} s" 0
fi
[ $status -eq 0 ] && status=5
verdict FAIL "$result (exit $status) after ${seconds} s, see $work/eqcheck.log" $status
