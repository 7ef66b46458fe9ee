#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST OUT TOP PORT...")
    netlist, out, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(netlist).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {top} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Each dropped port keeps its net as a wire. Some writers declare the wire as well.
    for port in ports:
        name = re.escape(port)
        declared = re.search(r"\bwire\b\s*(?:\[[^\]]*\])?\s*" + name + r"\s*;", body)
        body, count = re.subn(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)" + name + r"\s*;",
                              "" if declared else r"wire\g<1>" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports.py: no output declaration of {port} in {top}")

    text = text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]
    open(out, "w").write(text)


main()
