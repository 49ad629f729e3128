#!/usr/bin/env python3
"""Write a copy of a placed or routed level's DEF with one fault in its spare cells, on which the
floorplan check must fail: a whole cluster removed, one spare pin taken off its tie net, or a spare
used on functional nets as an ECO would use it."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import OUTPUTS


def net_statement(text, name):
    """The span of the NETS statement of one net, found by its unescaped name."""
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        return None
    for statement in re.finditer(r"^ *- (\S+).*?;\n", nets.group(1), re.M | re.S):
        if statement.group(1).replace("\\", "") == name:
            return nets.start(1) + statement.start(), nets.start(1) + statement.end()
    return None


def use_spare(text, instance, connections):
    """Moves each named pin of a spare from its net onto the given net. An output takes the place of
    the net's driver, whose pin is left open."""
    for pair in connections:
        pin, _, net = pair.partition("=")
        if not pin or not net:
            sys.exit(f"spare_fault: {pair!r} is not PIN=NET")
        terminal = f" ( {instance} {pin} )"
        text, count = re.subn(re.escape(terminal), "", text)
        if count > 1:
            sys.exit(f"spare_fault: {instance}/{pin} is on {count} nets")
        span = net_statement(text, net)
        if span is None:
            sys.exit(f"spare_fault: no net {net}")
        start, end = span
        statement = text[start:end]
        if pin in OUTPUTS:
            drivers = [match for match in re.finditer(r" \( (\S+) (\S+) \)", statement)
                       if match.group(1) != "PIN" and match.group(2) in OUTPUTS]
            if len(drivers) != 1:
                sys.exit(f"spare_fault: {net} has {len(drivers)} cell drivers, not one")
            driver = drivers[0]
            print(f"spare_fault: {driver.group(1)}/{driver.group(2)} taken off {net}")
            statement = statement[:driver.start()] + statement[driver.end():]
        name = re.match(r" *- \S+", statement)
        statement = statement[:name.end()] + terminal + statement[name.end():]
        text = text[:start] + statement + text[end:]
        print(f"spare_fault: {instance}/{pin} moved onto {net}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True, help="DEF of the level")
    parser.add_argument("--out", required=True, help="DEF to write")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--remove", metavar="PREFIX", help="remove every component whose name begins with PREFIX")
    fault.add_argument("--untie", nargs=2, metavar=("INSTANCE", "PIN"), help="take INSTANCE/PIN off its net")
    fault.add_argument("--use", nargs="+", metavar="ITEM",
                       help="a spare instance, then PIN=NET for each pin to move onto an existing net, "
                       "an output in place of the net's driver")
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
    elif args.use:
        instance, *connections = args.use
        if not connections:
            sys.exit("spare_fault: --use needs an instance and at least one PIN=NET")
        if not re.search(rf"^ *- {re.escape(instance)} ", text, re.M):
            sys.exit(f"spare_fault: no component {instance}")
        text = use_spare(text, instance, connections)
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
