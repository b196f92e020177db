#!/bin/sh
set -e

if [ $# -lt 3 ]; then
  echo "usage: equiv.sh WORK NETLIST STAGES [scan]"
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/.." && pwd -P)
NETLIST=$(realpath "$2")
STAGES=$(realpath "$3")
MODE=${4:-}
BUDGET=${EQUIV_BUDGET:-600}
for path in "$NETLIST" "$STAGES/hints.lec"; do
  test -f "$path" || { echo "equiv: no file $path"; exit 1; }
done
for name in DESIGN RTL_FILES LIBERTY_SLOW THREADS; do
  eval "test -n \"\${$name:-}\"" || { echo "equiv: $name is not set, run from make"; exit 1; }
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# with the inputs one level below.
mkdir -p "$1"
WORK=$(cd "$1" && pwd -P)
cd "$WORK"
rm -rf inputs report.json eqcheck.log
mkdir inputs
cp -r "$STAGES" inputs/stages

# REFERENCE AND NETLIST
cd "$ROOT"
libraries=""
liberty_list=""
for library in $LIBERTY_SLOW; do
  library=$(realpath "$library")
  libraries="$libraries --lib $library"
  liberty_list="$liberty_list${liberty_list:+, }'$library'"
done
sources=$(for file in $RTL_FILES; do realpath "$file"; done)

# A netlist with chains is compared in functional mode. The RTL ties the scan outputs low, so they are taken
# off both designs, and scan_en is held low in the job.
if [ "$MODE" = scan ]; then
  python3 checks/remove_ports.py "$NETLIST" "$WORK/inputs/netlist.v" scan_out
  removed="--remove-port scan_out"
else
  cp "$NETLIST" "$WORK/inputs/netlist.v"
  removed=""
fi
gatesyn ref --top "$DESIGN" $libraries $removed --threads "$THREADS" -o "$WORK/inputs/reference.v" \
  --findings "$WORK/inputs/reference.findings" $sources > "$WORK/reference.log" 2>&1 ||
  { tail -n 20 "$WORK/reference.log"; exit 1; }
clocks=$(python3 -c "import json; print(', '.join(repr(c['port']) for c in json.load(open('design.json'))['clocks']))")

# JOB
# The reference has x where an index can pass the end of a table, which synthesis fills freely, so an x of the
# reference may take any value. With two clocks the pulse rule is off.
cd "$WORK"
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$liberty_list]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "control_rule: off"
  if [ "$MODE" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['inputs/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# PROOF
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E '\] (Verdict|diagnosis):' eqcheck.out | sed 's/^.*\] //' || true
echo "equiv: $2 against the RTL, exit $status in $(($(date +%s) - start)) s"
exit $status
