#!/usr/bin/env python3
"""Write or check the [frozen] except list of a metal-only revision's sign-off file.

usage: frozen_except.py [--check] CONFIG TOUCHED_NETS PREFIX

The list is the first column of the ECO stage's touched-net report, with the nets that
the stage made itself (PREFIX*) folded into one pattern. With --check the file is left
alone and the script fails when its list differs from the report.
"""
import re
import sys


def wanted(touched, prefix):
    names = [line.split()[0] for line in open(touched) if line.strip()]
    if not names:
        sys.exit(f"frozen_except: {touched} lists no net")
    own = [name for name in names if name.startswith(prefix)]
    rest = sorted(set(names) - set(own), key=natural)
    return ([prefix + "*"] if own else []) + rest


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def render(names):
    lines, line = [], "  "
    for name in names:
        item = f'"{name}", '
        if len(line) + len(item) > 96:
            lines.append(line.rstrip())
            line = "  "
        line += item
    lines.append(line.rstrip().rstrip(","))
    return "except = [\n" + "\n".join(lines) + "\n]"


def main():
    args = sys.argv[1:]
    check = "--check" in args
    args = [arg for arg in args if arg != "--check"]
    if len(args) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    config, touched, prefix = args
    text = open(config).read()
    blocks = list(re.finditer(r"^except = \[\n.*?^\]", text, re.S | re.M))
    if len(blocks) != 1:
        sys.exit(f"frozen_except: {config} has {len(blocks)} except lists, expected one")
    block = blocks[0]
    current = re.findall(r'"([^"]+)"', block.group(0))
    names = wanted(touched, prefix)
    if check:
        missing = sorted(set(names) - set(current), key=natural)
        extra = sorted(set(current) - set(names), key=natural)
        for name in missing:
            print(f"frozen_except: {name} is touched but not excepted")
        for name in extra:
            print(f"frozen_except: {name} is excepted but not touched")
        if missing or extra:
            sys.exit(f"frozen_except: {config} does not match {touched}")
        print(f"frozen_except: {config} excepts the {len(names)} entries of {touched}")
        return
    text = text[:block.start()] + render(names) + text[block.end():]
    open(config, "w").write(text)
    print(f"frozen_except: wrote {len(names)} entries to {config}")


main()
