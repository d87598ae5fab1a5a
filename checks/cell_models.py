#!/usr/bin/env python3
"""Gather the kit's cell models into one file for gate-level simulation of every Vt."""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--vt", default="R L SL", help="cell name suffixes to produce")
    parser.add_argument("--delay", default="0.01", help="ns from clock to output of every flop and latch")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(arguments.models, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        print(f"FAIL  kit cell models not found in {arguments.models}")
        return 1
    text = ""
    for path in sources:
        with open(path) as handle:
            text += handle.read() + "\n"
    with open(os.path.join(arguments.models, "empty.v")) as handle:
        text += handle.read() + "\n"

    # Flops and latches get a small clock-to-output delay, so that a flop behind more clock
    # buffers or gates than its neighbour never takes the neighbour's new value in the same
    # time step. The placed netlists also shifted correctly without it, but that rests on
    # the simulator's event order.
    text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #({arguments.delay}) (\1, \2);", text)
    if count == 0:
        print("FAIL  no flop or latch output found in the kit's models")
        return 1

    # The kit gives the RVT models only. The other flavours share their function, so each
    # module is repeated under the other suffixes.
    names = re.findall(r"^module (\w+)_ASAP7_75t_R\b", text, flags=re.M)
    variants = [text]
    for suffix in arguments.vt.split():
        if suffix == "R":
            continue
        copy = re.sub(r"^`(ifdef|ifndef|define) _udp_def_\w+_?\s*$", "", text, flags=re.M)
        copy = re.sub(r"^`(else|endif)\s*$", "", copy, flags=re.M)
        copy = re.sub(r"^primitive .*?^endprimitive\s*$", "", copy, flags=re.M | re.S)
        copy = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", copy)
        variants.append(copy)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(variants))
    print(f"{len(set(names))} cells in {len(variants)} flavours, {count} sequential outputs of each delayed by {arguments.delay} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
