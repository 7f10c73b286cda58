#!/usr/bin/env python3
# Pins and outline of two abstracts

import argparse
import sys


def read_abstract(path):
    macro = {"size": None, "origin": None, "pins": {}}
    pin, in_port, layer = None, False, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro.get("name"):
                    raise ValueError(f"{path}:{number}: more than one MACRO")
                macro["name"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin and in_port and words[0] == "RECT":
                macro["pins"][pin]["shapes"].append((layer, tuple(round(float(word), 4) for word in words[1:5])))
            elif pin and in_port and words[0] == "END":
                in_port = False
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                macro["pins"][pin]["shapes"].sort()
                pin = None
    if not macro.get("name") or macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no macro with a size and pins")
    return macro


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and outline of a LEF abstract with a reference")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    try:
        reference = read_abstract(arguments.reference)
        abstract = read_abstract(arguments.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"lef-compare: {error}")
        print("lef-compare: FAIL")
        sys.exit(1)

    faults = []
    for key in ("name", "size", "origin"):
        if reference[key] != abstract[key]:
            faults.append(f"{key}: {abstract[key]} against {reference[key]}")
    for name in sorted(set(reference["pins"]) | set(abstract["pins"])):
        if name not in abstract["pins"]:
            faults.append(f"pin {name} is missing")
        elif name not in reference["pins"]:
            faults.append(f"pin {name} is new")
        elif reference["pins"][name] != abstract["pins"][name]:
            faults.append(f"pin {name} differs: {abstract['pins'][name]} against {reference['pins'][name]}")
    shapes = sum(len(pin["shapes"]) for pin in abstract["pins"].values())
    print(f"lef-compare: {arguments.lef}: {abstract['name']}, SIZE {abstract['size'][0]:g} BY {abstract['size'][1]:g}, "
          f"{len(abstract['pins'])} pins with {shapes} shapes")
    print(f"lef-compare: reference {arguments.reference}: SIZE {reference['size'][0]:g} BY {reference['size'][1]:g}, "
          f"{len(reference['pins'])} pins")
    for fault in faults[:20]:
        print(f"lef-compare:   {fault}")
    if faults:
        print(f"lef-compare: FAIL ({len(faults)} differences)")
        sys.exit(1)
    print("lef-compare: PASS (outline, origin, and every pin's direction, use, layers and shapes are equal)")


if __name__ == "__main__":
    main()
