#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The spare flops that a metal fix wired take the names of the registers they implement, in a copy of the netlist,
# so that the equivalence proof pairs them with the RTL's. The map is the ECO stage's log.
REGISTER = re.compile(r"^metal: register (\S+) is (\S+)$", re.M)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: register_names.py NETLIST ECO_LOG OUT")
    netlist, log, out = sys.argv[1:]
    names = REGISTER.findall(Path(log).read_text())
    if not names:
        sys.exit(f"register names: no register map in {log}")
    text = Path(netlist).read_text()
    for register, spare in names:
        pattern = re.compile(rf"(\s){re.escape(spare)}(\s*\()")
        text, count = pattern.subn(lambda found: f"{found.group(1)}\\{register}$_DFFE_PP_ {found.group(2)}", text)
        if count != 1:
            sys.exit(f"register names: {spare} appears {count} times as an instance in {netlist}")
        print(f"register names: {spare} named {register}")
    Path(out).write_text(text)


if __name__ == "__main__":
    main()
