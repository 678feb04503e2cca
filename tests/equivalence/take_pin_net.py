#!/usr/bin/env python3
"""Write a copy of a netlist in which one pin of an instance moves onto the net of another pin."""

import argparse
import re
import sys


def pin_net(text, instance, pin):
    cell = re.search(r"\s\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not cell:
        sys.exit(f"take_pin_net: no instance {instance}")
    net = re.search(r"\." + pin + r"\(([^()]*)\)", cell.group(1))
    if not net:
        sys.exit(f"take_pin_net: {instance} has no pin {pin}")
    return cell.start(1) + net.start(1), cell.start(1) + net.end(1), net.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance whose pin is moved")
    parser.add_argument("pin")
    parser.add_argument("donor", help="instance whose pin gives the net")
    parser.add_argument("donor_pin")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    donor_net = pin_net(text, args.donor, args.donor_pin)[2]
    start, end, old_net = pin_net(text, args.instance, args.pin)
    if old_net == donor_net:
        sys.exit(f"take_pin_net: {args.instance} already reads {donor_net} at {args.pin}")

    with open(args.output, "w") as result:
        # An escaped name ends at a blank
        result.write(text[:start] + donor_net + (" " if donor_net.startswith("\\") else "") + text[end:])
    print(f"take_pin_net: {args.instance} {args.pin} moved from {old_net} to {donor_net} "
          f"({args.donor} {args.donor_pin})")


if __name__ == "__main__":
    main()
