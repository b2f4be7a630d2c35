#!/bin/bash
# Usage: scripts/gate_enable_equiv.sh BUILD_DIR [COMMIT] [RTL_DIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [COMMIT] [RTL_DIR]" >&2
  exit 2
fi
out=$(realpath -m "$1")
reference=${2:-$(git -C "$root" merge-base HEAD main)}
rtl=$(realpath "${3:-$root/rtl}")
limit=${EQUIV_TIMEOUT:-3600}
files="kc_pkg.sv kc_search_port.sv kc_victim_select.sv kc_descriptor_table.sv kc_clause_queue.sv kc_lock_table.sv"

# SOURCES
mkdir -p "$out/gold" "$out/gate"
for file in $files; do
  git -C "$root" show "$reference:rtl/$file" > "$out/gold/$file"
  cp "$rtl/$file" "$out/gate/$file"
done
echo "reference $(git -C "$root" rev-parse --short "$reference"), design $rtl" | tee "$out/summary.txt"

cat > "$out/clock_gate_stub.v" <<'STUB'
(* blackbox *)
module kc_clock_gate (input clk, input enable, input test_enable, output gated_clk);
endmodule
STUB

# FLATTEN
# The clock gate is kept as a black box so that its registers can be found and given an enable.
for side in gold gate; do
  sources=""
  for file in $files; do
    sources="$sources $out/$side/$file"
  done
  yosys -q -l "$out/prepare_$side.log" -p "
    read_verilog $out/clock_gate_stub.v
    read_slang $sources --top kc_lock_table
    hierarchy -top kc_lock_table
    proc
    flatten
    opt_clean
    write_rtlil $out/$side.raw.il"
  python3 "$root/scripts/ungate_clock_gates.py" "$out/$side.raw.il" "$out/$side.il" | tee -a "$out/summary.txt"
done

# BOUNDED CHECK
# With EQUIV_DEPTH set, the outputs are compared for that many cycles from a common all-zero
# state instead. This finds a difference quickly but proves nothing beyond the depth.
if [ -n "${EQUIV_DEPTH:-}" ]; then
  cat > "$out/bounded.ys" <<SCRIPT
read_rtlil $out/gold.il
rename kc_lock_table gold
read_rtlil $out/gate.il
rename kc_lock_table gate
select -module gold w:scan_en
delete -input
connect -set scan_en 1'0
select -clear
select -module gate w:scan_en
delete -input
connect -set scan_en 1'0
select -clear
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
hierarchy -top miter
sat -verify -prove-asserts -seq $EQUIV_DEPTH -set-init-zero -show-inputs miter
SCRIPT
  start=$(date +%s)
  status=0
  timeout "$limit" yosys -l "$out/bounded.log" -s "$out/bounded.ys" > /dev/null || status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -ne 0 ] || ! grep -q "SAT proof finished - no model found: SUCCESS" "$out/bounded.log"; then
    grep -m1 -B2 -A2 "failed\|ERROR" "$out/bounded.log" | tee -a "$out/summary.txt" || true
    echo "FAIL: bounded check of $EQUIV_DEPTH cycles, yosys exit $status after $seconds s" | tee -a "$out/summary.txt"
    exit 1
  fi
  echo "PASS: outputs equal for $EQUIV_DEPTH cycles, $seconds s (bounded, not a proof)" | tee -a "$out/summary.txt"
  exit 0
fi

# PROOF
# scan_en is tied low because in shift the netlist's scan flops load their scan input.
# Only ports and register outputs keep their names, so registers are matched by name.
cat > "$out/equiv.ys" <<SCRIPT
read_rtlil $out/gold.il
rename kc_lock_table gold
read_rtlil $out/gate.il
rename kc_lock_table gate
select -module gold w:scan_en
delete -input
connect -set scan_en 1'0
select -clear
select -module gate w:scan_en
delete -input
connect -set scan_en 1'0
select -clear
opt_clean
rename -hide gold/w:* gold/x:* gold/t:\$dff* %co1:+[Q] gold/w:* %i %u %d
rename -hide gate/w:* gate/x:* gate/t:\$dff* %co1:+[Q] gate/w:* %i %u %d
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
SCRIPT

start=$(date +%s)
status=0
timeout "$limit" yosys -l "$out/equiv.log" -s "$out/equiv.ys" > /dev/null || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "FAIL: no result within $limit s" | tee -a "$out/summary.txt"
  exit 1
fi
grep "Of those cells" "$out/equiv.log" | tee -a "$out/summary.txt" || true
if [ "$status" -ne 0 ] || ! grep -q "Equivalence successfully proven" "$out/equiv.log"; then
  grep -A3 "unproven \$equiv cells" "$out/equiv.log" | tail -8 | tee -a "$out/summary.txt" || true
  echo "FAIL: yosys exit $status after $seconds s" | tee -a "$out/summary.txt"
  exit 1
fi
echo "PASS: proven in $seconds s" | tee -a "$out/summary.txt"
