#!/bin/bash
# Equivalence of a netlist with the RTL
#
# Usage: equiv.sh WORK NETLIST [STAGES]. The environment gives EQUIV_TOP, EQUIV_SOURCES,
# EQUIV_LIBERTY, EQUIV_APPROVED, EQUIV_THREADS and EQUIV_WALL_S, and optionally EQUIV_DEFINES.
set -euo pipefail

root=$(pwd)
work=$1
netlist=$(realpath "$2")
stages=${3:+$(realpath "$3")}
approved=$(realpath "$EQUIV_APPROVED")
top=$EQUIV_TOP
sources=$(realpath $EQUIV_SOURCES)
liberty=$(realpath $EQUIV_LIBERTY)

# Start from an empty folder outside any link, since the checker refuses linked paths
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "${work:?}"/*
mkdir -p "$work/ref" "$work/net"
cd "$work"
echo "equiv: working in $work"

# Write the reference without the scan outputs, which layout joins to the chains
lib_words=()
for file in $liberty; do lib_words+=(--lib "$file"); done
for define in ${EQUIV_DEFINES:-}; do lib_words+=(-D "$define"); done
echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out --threads "$EQUIV_THREADS" \
    --findings ref/findings.txt -o ref/ref.v $sources > ref/ref.log 2>&1 || { cat ref/ref.log; exit 1; }

# Copy the netlist without its scan outputs
python3 "$root/tools/strip_ports.py" "$netlist" net/netlist.v --top "$top" --port scan_out

# Let an x of the RTL take any value where the findings show one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' ref/findings.txt; then
    golden_x=dont_care
    echo "equiv: the reference holds x or open cases, golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' ref/findings.txt | sed 's/^/  /'
fi

# Hint the search with the inner stages of synthesis
hints=""
if [ -n "$stages" ]; then
    cp -r "$stages" stages
    hints="hints: ['stages']"
fi

# Drop the physical cells that layout adds, which have no function
physical=$(grep -E '__(tap|fill|decap)' "$approved" | sed "s/.*/'&'/" | paste -sd, -)

quoted=$(for file in $liberty; do printf "'%s'\n" "$file"; done | paste -sd, -)
cat > job.yaml <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/netlist.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$quoted]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ctl_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: [$physical]
$hints
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof: 1 is a difference and 2 no answer
echo "equiv: proving $2 against the RTL"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|difference|mismatch' run.log | tail -20 || true
echo "equiv: eqcheck exit $status"
exit $status
