#!/usr/bin/env python3
"""Write a copy of a placed or routed level's DEF with one fault in its spare cells, on which the
floorplan check must fail: a whole cluster removed, or one spare pin taken off its tie net."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True, help="DEF of the level")
    parser.add_argument("--out", required=True, help="DEF to write")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--remove", metavar="PREFIX", help="remove every component whose name begins with PREFIX")
    fault.add_argument("--untie", nargs=2, metavar=("INSTANCE", "PIN"), help="take INSTANCE/PIN off its net")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    if args.remove:
        components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not components:
            sys.exit(f"spare_fault: {args.source} has no COMPONENTS")
        statements = re.findall(r"^ *- .*?;\n", components.group(2), re.M | re.S)
        kept = [s for s in statements if not s.strip()[2:].startswith(args.remove)]
        removed = len(statements) - len(kept)
        if not removed:
            sys.exit(f"spare_fault: no component begins with {args.remove}")
        text = (text[:components.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) +
                text[components.end(2):])
        text, terminals = re.subn(rf" \( {re.escape(args.remove)}\S* \S+ \)", "", text)
        print(f"spare_fault: {removed} components and {terminals} net terminals of {args.remove}* removed")
    else:
        instance, pin = args.untie
        text, count = re.subn(rf" \( {re.escape(instance)} {re.escape(pin)} \)", "", text)
        if count != 1:
            sys.exit(f"spare_fault: {instance}/{pin} is on {count} nets, not one")
        print(f"spare_fault: {instance}/{pin} taken off its net")
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
