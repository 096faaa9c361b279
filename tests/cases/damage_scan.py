#!/usr/bin/env python3
# ============================================================================
# damage_scan.py  Slice netlist with one chain cut, one enable lost
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def middle_flop(order, chain):
    flops = [line.split(maxsplit=2)[2] for line in order if line.split(maxsplit=1)[0] == str(chain)]
    if not flops:
        sys.exit(f"damage: chain {chain} has no flops in the trace")
    return flops[len(flops) // 2]


def tie_pin(text, instance, pin):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(instance) + r"\s*\(", text)
    if match is None:
        sys.exit(f"damage: instance {instance} not found")
    end = text.index(";", match.end())
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(1'b0)", text[match.start():end])
    if count != 1:
        sys.exit(f"damage: {instance} has no pin {pin}")
    return text[:match.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Damage the scan of a slice netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain_order.txt of the traced netlist")
    parser.add_argument("--cut-chain", type=int, required=True)
    parser.add_argument("--enable-chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.cut_chain == args.enable_chain:
        sys.exit("damage: the two faults must sit on different chains")
    order = Path(args.order).read_text().splitlines()
    text = Path(args.netlist).read_text()

    # Scan input of a mid-chain flop tied low, so the chain breaks there
    cut = middle_flop(order, args.cut_chain)
    text = tie_pin(text, cut, "SI")
    print(f"damage: chain {args.cut_chain} cut at the SI pin of {cut}")

    # Scan enable of a mid-chain flop tied low, so it captures its D input
    # while the chain still traces
    held = middle_flop(order, args.enable_chain)
    text = tie_pin(text, held, "SE")
    print(f"damage: chain {args.enable_chain} loses the scan enable of {held}")

    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
