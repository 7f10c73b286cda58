#!/usr/bin/env python3
"""Hand-off abstract"""

import argparse
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"handoff-lef: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the abstract as the router wrote it")
    parser.add_argument("--strap-layer", default="M9")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.abstract) as source:
        lines = source.read().splitlines()

    # Find the supply pins and their straps
    pins = {}
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            pins[pin] = {"use": None, "rects": []}
        elif pin and words[:1] == ["USE"]:
            pins[pin]["use"] = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"] and layer == args.strap_layer:
            pins[pin]["rects"].append(words[1:5])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    for name, use in SUPPLIES.items():
        if name not in pins:
            fail(f"the abstract has no pin {name}")
        if pins[name]["use"] != use:
            fail(f"pin {name} has USE {pins[name]['use']}, not {use}")
        if not pins[name]["rects"]:
            fail(f"pin {name} has no {args.strap_layer} shape")
        print(f"handoff-lef: {name} USE {use}, {len(pins[name]['rects'])} straps on {args.strap_layer}")

    # Drop the strap layer from the obstructions
    # The abstract blocks the strap layer over the whole die, which would
    # cover the supply pins that the top's bumps land on.
    output = []
    in_obstruction = False
    skipping = False
    dropped = 0
    blocked = []
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
            skipping = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            skipping = words[1] == args.strap_layer
            if not skipping:
                blocked.append(words[1])
        if skipping:
            dropped += 1
            continue
        output.append(line)

    signal_pins = [name for name in pins if name not in SUPPLIES]
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if not size:
        fail("the abstract has no SIZE")
    with open(args.output, "w") as result:
        result.write("\n".join(output) + "\n")
    print(f"handoff-lef: {args.output}, SIZE {size[1]} BY {size[3]}, {len(signal_pins)} signal pins, "
          f"obstructions on {' '.join(blocked)}, {dropped} {args.strap_layer} obstruction lines dropped")


if __name__ == "__main__":
    main()
