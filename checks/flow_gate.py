#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, check, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or parts[0] not in ("cde_slice", "cde_slice*", "*") or parts[1] != check:
            continue
        if len(parts) == 2:
            return True
        pattern = re.escape(parts[2]).replace(r"\*", ".*")
        if re.fullmatch(pattern, item):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending) if Path(arguments.pending).exists() else []
    failures = []
    for log in arguments.logs:
        path = Path(log)
        if not path.exists():
            failures.append(f"{log}: missing")
            continue
        text = path.read_text(errors="replace")

        # errors and illegal placement
        for line in text.splitlines():
            if re.search(r"\[ERROR [A-Z]+-\d+\]", line):
                failures.append(f"{log}: {line.strip()}")
        if re.search(r"check_placement.*(fail|violat)|\[WARNING DPL-\d+\].*(overlap|not placed)", text, re.I):
            failures.append(f"{log}: placement is not legal")

        # slack of the stage's last report
        slacks = re.findall(r"^worst slack max (-?[0-9.]+)", text, re.M)
        if not slacks:
            failures.append(f"{log}: no 'worst slack max' line")
            continue
        worst = float(slacks[-1])
        item = f"setup/{arguments.mode}/{arguments.corner}"
        state = "listed in pending" if worst < 0 and listed(keys, "slack", item) else ("met" if worst >= 0 else "NOT LISTED")
        print(f"{log}: setup WNS {worst:.1f} ps ({state})")
        if worst < 0 and state == "NOT LISTED":
            failures.append(f"{log}: negative slack {worst:.1f} ps is not in {arguments.pending}")

    for failure in failures:
        print("FAIL", failure)
    print("FLOW GATE", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
