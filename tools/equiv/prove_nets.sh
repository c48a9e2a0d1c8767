#!/bin/bash
# Prove pairs of nets of a netlist equal as functions of its inputs, register outputs and macro outputs
#
# tools/equiv/prove_nets.sh NETLIST TOP PAIRS WORK_DIR
#
# PAIRS holds one line per pair, as fold_gates.py writes it: COPY PIN NET ORIGINAL_NET. Yosys reads the netlist with
# the cells' Liberty functions, cuts every register, latch, clock gate and macro, so that their outputs are free,
# and runs one SAT proof per pair. Free cut points can only make a proof harder, so a pass holds in every state.
# Exit 0 only when every pair is proven.
set -uo pipefail

netlist=$1 top=$2 pairs=$3 work=$4
lib_dir=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}

fail() {
  echo "prove_nets: FAIL $1"
  exit 1
}

count=$(grep -c . "$pairs")
[ "$count" -gt 0 ] || fail "no pairs in $pairs"
mkdir -p "$work"
script=$work/prove_nets.ys
: > "$script"
for vt in LVT RVT SLVT; do
  echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" >> "$script"
  for group in INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120; do
    echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group%%:*}_${vt}_SS_nldm_${group##*:}.lib.gz" \
      >> "$script"
  done
done
{
  echo "read_liberty -lib $lib_dir/fakeram_256x128.lib"
  echo "read_liberty -lib $lib_dir/fakeregfile_64x64.lib"
  echo "read_verilog $netlist"
  echo "hierarchy -top $top"
  echo "flatten"
  # Cut registers, latches, clock gates and macros: their outputs become free variables
  echo 'delete t:$_*DFF* t:$_*LATCH* t:$_*SR_* t:ICG* t:fake*'
} >> "$script"
while read -r copy pin net original; do
  for name in "$net" "$original"; do
    case $name in
      *[!A-Za-z0-9_]*) fail "$copy $pin: net $name has a name that the prover can't take" ;;
    esac
  done
  echo "tee -o $work/proof_${copy//[^A-Za-z0-9_]/_}_$pin.txt sat -prove $net $original -verify" >> "$script"
done < "$pairs"

echo "prove_nets: proving $count pairs of nets equal"
TMPDIR=/tmp yosys -q -s "$script" > "$work/prove_nets.log" 2>&1
status=$?
proven=$(cat "$work"/proof_*.txt 2>/dev/null | grep -c "no model found: SUCCESS")
while read -r copy pin net original; do
  file=$work/proof_${copy//[^A-Za-z0-9_]/_}_$pin.txt
  if grep -q "no model found: SUCCESS" "$file" 2>/dev/null; then
    echo "prove_nets: proven $copy $pin: $net = $original"
  else
    echo "prove_nets: not proven $copy $pin: $net = $original"
  fi
done < "$pairs"
if [ $status -ne 0 ] || [ "$proven" -ne "$count" ]; then
  grep -E "ERROR|FAIL" "$work/prove_nets.log" | head -5
  fail "$proven of $count pairs proven, yosys exit $status (see $work/prove_nets.log)"
fi
echo "prove_nets: PASS $count of $count pairs proven"
