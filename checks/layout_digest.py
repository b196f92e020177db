#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

# Placement is the pins and components, routing the signal and supply nets. The header, which carries the
# writer's version and date, stays out.
SECTIONS = ("PINS", "COMPONENTS", "SPECIALNETS", "NETS")
START = re.compile(r"^(%s) \d+ ;" % "|".join(SECTIONS))


def digests(path):
    found = {}
    section = None
    with open(path, "rb") as file:
        for line in file:
            if section is None:
                match = START.match(line.decode(errors="replace"))
                if match:
                    section = match.group(1)
                    hasher = hashlib.sha256()
                continue
            if line.startswith(b"END " + section.encode()):
                found[section] = hasher.hexdigest()
                section = None
                continue
            hasher.update(line)
    missing = [name for name in SECTIONS if name not in found]
    if missing:
        sys.exit(f"digest: {path} has no {' '.join(missing)} section")
    return found


def read_record(path):
    record = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        design, section, value = line.split()
        record[(design, section)] = value
    return record


def pairs(arguments):
    for argument in arguments:
        design, _, path = argument.partition("=")
        if not path:
            sys.exit(f"digest: {argument} is not NAME=DEF")
        yield design, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("record")
    parser.add_argument("layouts", nargs="+", help="NAME=DEF")
    parser.add_argument("--comment", default="", help="first line of a written record")
    arguments = parser.parse_args()

    if arguments.action == "write":
        lines = [f"# {arguments.comment}"] if arguments.comment else []
        for design, path in pairs(arguments.layouts):
            for section, value in digests(path).items():
                lines.append(f"{design} {section} {value}")
        Path(arguments.record).write_text("\n".join(lines) + "\n")
        return

    record = read_record(arguments.record)
    failures = 0
    for design, path in pairs(arguments.layouts):
        for section, value in digests(path).items():
            expected = record.get((design, section))
            if expected is None:
                print(f"FAIL {design} {section}: not in {arguments.record}")
                failures += 1
            elif expected != value:
                print(f"FAIL {design} {section} of {path} differs from {arguments.record}")
                failures += 1
            else:
                print(f"same {design} {section}")
    print("LAYOUT DIGEST", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
