#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCENES = {"slow": ("func", "SS"), "fast": ("func", "FF"), "shift_slow": ("shift", "SS"), "shift_fast": ("shift", "FF")}


def pending_keys(path):
    keys = []
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, design, check, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2 or parts[0] not in (design, "*") or parts[1] != check:
            continue
        if len(parts) == 2 or re.fullmatch(re.escape(parts[2]).replace(r"\*", ".*"), item):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="cde_slice", help="the design's name in the pending keys")
    parser.add_argument("logs", nargs="+", help="stage logs and the routed stages' wiring reports")
    arguments = parser.parse_args()
    keys = pending_keys(arguments.pending)
    failures = []

    def judge(what, value, check, item):
        if value >= 0:
            state = "met"
        else:
            state = "listed in pending" if listed(keys, arguments.design, check, item) else "NOT LISTED"
        print(f"  {what}: {value} ({state})")
        if state == "NOT LISTED":
            failures.append(f"{what} {value} is negative and {check}:{item} is not in {arguments.pending}")

    for log in arguments.logs:
        path = Path(log)
        if not path.exists():
            failures.append(f"{log}: missing")
            continue
        text = path.read_text(errors="replace")
        print(log)
        judged = 0

        # ERRORS
        for line in text.splitlines():
            if re.search(r"\[ERROR [A-Z]+-\d+\]", line):
                failures.append(f"{log}: {line.strip()}")

        # SLACK AT PLACEMENT
        for value in re.findall(r"^worst slack max (-?[0-9.]+)", text, re.M)[-1:]:
            judge("placed setup WNS (ps)", float(value), "slack", "setup/func/SS")
            judged += 1

        # SLACK BEHIND THE TREE, LAST REPORT OF EACH SCENE
        found = {}
        for stage, scene, kind, value in re.findall(r"^(\w+): (\w+) (max|min) worst slack (-?[0-9.]+)", text, re.M):
            found[(scene, kind)] = (stage, float(value))
        for (scene, kind), (stage, value) in sorted(found.items()):
            if scene not in SCENES:
                failures.append(f"{log}: unknown scene {scene}")
                continue
            mode, corner = SCENES[scene]
            check = "setup" if kind == "max" else "hold"
            judge(f"{stage} {check} WNS {mode} {corner} (ps)", value, "slack", f"{check}/{mode}/{corner}")
            judged += 1

        # ROUTER RULES AND WIRING
        for value in re.findall(r"check_drc: (\d+) violations", text)[-1:]:
            judge("router rule markers", -int(value) if int(value) else 0, "routing", "rules/*")
            judged += 1
        for value in re.findall(r"^wiring: (\d+) faults$", text, re.M)[-1:]:
            judge("open or unrouted wiring faults", -int(value) if int(value) else 0, "routing", "opens")
            judged += 1

        if not judged:
            failures.append(f"{log}: no slack, rule or wiring line to judge")

    for failure in failures:
        print("FAIL", failure)
    print("FLOW GATE", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
