#!/bin/bash
# ============================================================================
# equiv.sh : proves a netlist equal to the RTL
# ============================================================================

set -euo pipefail

top=""
netlist=""
work=""
stages=""
budget=900
threads=3
include=()
libs=()
boxes=()
clocks=()
constants=()
removed=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top)         top=$2; shift 2 ;;
    --netlist)     netlist=$2; shift 2 ;;
    --work)        work=$2; shift 2 ;;
    --stages)      stages=$2; shift 2 ;;
    --budget)      budget=$2; shift 2 ;;
    --threads)     threads=$2; shift 2 ;;
    --include)     include+=("$2"); shift 2 ;;
    --lib)         libs+=("$2"); shift 2 ;;
    --blackbox)    boxes+=("$2"); shift 2 ;;
    --clock)       clocks+=("$2"); shift 2 ;;
    --const)       constants+=("$2"); shift 2 ;;
    --remove-port) removed+=("$2"); shift 2 ;;
    --)            shift; break ;;
    *)             echo "equiv.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
sources=("$@")

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
root=$(pwd)
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"

reference_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for dir in "${include[@]}"; do reference_options+=(-I "$dir"); done
for lib in "${libs[@]}"; do reference_options+=(--lib "$lib"); done
for box in "${boxes[@]}"; do reference_options+=(--blackbox "$box"); done
for port in "${removed[@]}"; do reference_options+=(--remove-port "$port"); done
"${SYNTH:-gatesyn}" ref --threads "$threads" "${reference_options[@]}" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

tclsh "$root/tools/strip_ports.tcl" "$netlist" "$work/in/net.v" "$top" "${removed[@]}"
cp -rL "$stages" "$work/in/stages"

# An x or an open case in the RTL lets the netlist take any value there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
quote_list() {
  local item first=1
  printf '['
  for item in "$@"; do
    [ $first = 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quote_list "${clocks[@]}")"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ ${#constants[@]} -gt 0 ]; then
    printf 'constants: {'
    first=1
    for pair in "${constants[@]}"; do
      [ $first = 1 ] || printf ', '
      printf '%s: %s' "${pair%%=*}" "${pair#*=}"
      first=0
    done
    echo '}'
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a proof. Exit 1 is a difference and 2 an open answer.
cd "$work"
status=0
"${EQUIV:-eqcheck}" --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|ERROR|error' eqcheck.log | tail -5
exit $status
