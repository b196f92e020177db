#!/bin/sh
set -e

if [ $# -lt 1 ]; then
  echo "usage: mutant_equiv.sh PATCH [WORK]"
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/.." && pwd -P)
PATCH=$(realpath "$1")
NAME=$(basename "$PATCH" .patch)
WORK=${2:-build/mutant_proofs/$NAME}
THREADS=${THREADS:-4}
export EQUIV_BUDGET=${EQUIV_BUDGET:-840}
cd "$ROOT"

# MUTATED COPY
rm -rf "$WORK"
mkdir -p "$WORK/source"
cp -r rtl "$WORK/source/"
patch -s -p1 -d "$WORK/source" < "$PATCH"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
mutant_files=$(for file in $files; do printf '%s ' "$WORK/source/$file"; done)

# SYNTHESIS
make -s BUILD_DIR="$WORK" THREADS="$THREADS" RTL_FILES="$mutant_files" "$WORK/synth.v" ||
  { tail -n 20 "$WORK/logs/synth.log"; exit 1; }

# PROOF
# The reference is the original RTL. The netlist is marked old so that make cannot synthesize it again from
# those sources. make ends with 2 on any failure, so the exit code is taken from the report.
make -s BUILD_DIR="$WORK" THREADS="$THREADS" -o "$WORK/synth.v" equiv-synth || true
report="$WORK/checks/equiv/synth/report.json"
test -f "$report" || { echo "mutant $NAME: no report"; exit 1; }
python3 - "$report" "$NAME" <<'REPORT'
import json
import sys

report = json.load(open(sys.argv[1]))
print(f"mutant {sys.argv[2]}: {report['verdict']}, exit {report['exit_code']}")
if report.get("why"):
    print("why:", report["why"])
for point in report.get("comparison", {}).get("differences", []):
    print("differs:", point["candidate"], "in frame", point.get("frames"))
for point in report.get("diagnosis", {}).get("failing", []):
    print("register point:", point["candidate"], "golden", point["values"][0], "mutant", point["values"][1])
sys.exit(0 if report["exit_code"] == 0 else 1)
REPORT
