#!/usr/bin/env bash
# Sequential equivalence of a mutant with eqcheck
#
# usage: mutant_equiv.sh TOP PATCH WORK THREADS WALL_S FILES..
# The mutant is the worktree's RTL with PATCH applied, in a copy under WORK.
# Both sides start from their reset, held for RESET_CYCLES ticks.

set -euo pipefail

top=$1
patch_file=$(realpath "$2")
work=$3
threads=$4
wall=$5
shift 5
files=("$@")
depth_flag=()
if [ -n "${TRACKER_DEPTH:-}" ]; then
  depth_flag=(-G "TRACKER_DEPTH=$TRACKER_DEPTH")
fi
reset_cycles=${RESET_CYCLES:-2}
root=$(pwd)

# Copy the RTL twice and patch one copy
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/golden" "$work/mutant" "$work/in"
mkdir -p "$work/golden" "$work/mutant" "$work/in"
for file in "${files[@]}"; do
  mkdir -p "$work/golden/$(dirname "$file")"
  cp "$root/$file" "$work/golden/$file"
done
cp -r "$work/golden/." "$work/mutant"
echo "mutant_equiv: applying $(basename "$patch_file")"
patch -d "$work/mutant" -p1 --no-backup-if-mismatch < "$patch_file"
if diff -rq "$work/golden" "$work/mutant" > /dev/null; then
  echo "mutant_equiv: the patch changed nothing"
  exit 1
fi

# Write both sides as word-level references
lib_flags=()
for lib in ${EQUIV_MUTANT_LIBS:-}; do
  lib_flags+=(--lib "$lib")
done
for side in golden mutant; do
  echo "mutant_equiv: reference of the $side RTL"
  (cd "$work/$side" && gatesyn ref --top "$top" "${lib_flags[@]}" "${depth_flag[@]}" \
      --findings "$work/$side.findings" -o "$work/in/$side.ref.v" "${files[@]}") > "$work/$side.ref.log" 2>&1 \
    || { tail -20 "$work/$side.ref.log"; echo "mutant_equiv: reference of the $side RTL failed"; exit 1; }
  if grep -q '^stop ' "$work/$side.findings"; then
    echo "mutant_equiv: no reference of the $side RTL"
    exit 1
  fi
  for kind in x undriven latch full_case parallel_case timing warning; do
    count=$(grep -c "^$kind " "$work/$side.findings" || true)
    if [ "$count" -gt 0 ]; then
      echo "mutant_equiv: $side reference: $count findings of kind $kind (in $side.findings)"
    fi
  done
done

# Lower the mutant to gate cells, since the checker takes word cells on the golden side only
# Constant x of shifts and muxes becomes 0, which is one refinement of the
# golden and can only make the proof harder.
liberty_reads=""
for lib in ${EQUIV_MUTANT_LIBS:-}; do
  case "$lib" in
    *.gz) zcat "$lib" > "$work/in/$(basename "$lib" .gz)"; liberty_reads+="read_liberty -lib $work/in/$(basename "$lib" .gz); " ;;
    *) liberty_reads+="read_liberty -lib $lib; " ;;
  esac
done
echo "mutant_equiv: lowering the mutant to gate cells"
TMPDIR=/tmp yosys -q -l "$work/lower.log" -p "${liberty_reads} read_verilog -icells $work/in/mutant.ref.v; hierarchy -top $top; techmap; opt_clean; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/mutant.v"
rm -f "$work"/in/*.lib

# Write the job
liberty_list=$(echo ${EQUIV_MUTANT_LIBS:-} | sed 's/ /, /g')
{
  echo "input_paths:"
  echo "  - ['in/golden.ref.v', 'in/golden.ref.v.boxes']"
  echo "  - ['in/mutant.v', 'in/golden.ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  if [ -n "$liberty_list" ]; then
    echo "liberty_files: [$liberty_list]"
  fi
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "golden_x: free"
  echo "registers: free"
  echo "mode: reset"
  echo "reset: {${EQUIV_MUTANT_RESET:-reset: 1}}"
  echo "reset_cycles: $reset_cycles"
  echo "clock: [${EQUIV_MUTANT_CLOCKS:-clk}]"
  if [ -n "${EQUIV_MUTANT_CONSTANTS:-}" ]; then
    echo "constants: {$EQUIV_MUTANT_CONSTANTS}"
  fi
  if [ -n "${EQUIV_MUTANT_UNSET:-}" ]; then
    echo "unset_registers: $EQUIV_MUTANT_UNSET"
  fi
  if [ -n "${EQUIV_MUTANT_CONTROL_RULE:-}" ]; then
    echo "control_rule: $EQUIV_MUTANT_CONTROL_RULE"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "trace_vcd: difference.vcd"
} > "$work/job.yaml"

# Prove, and pass only on exit 0
echo "mutant_equiv: proving $top in $work"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict|Found difference for PO|diagnosis: points' "$work/eqcheck.out" || true
case $status in
  0) echo "mutant_equiv: EQUIVALENT" ;;
  1) echo "mutant_equiv: NOT EQUIVALENT" ;;
  2) echo "mutant_equiv: UNDECIDED" ;;
  *) echo "mutant_equiv: the checker refused the job or could not run (exit $status)" ;;
esac
exit $status
