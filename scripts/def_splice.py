#!/usr/bin/env python3
# Splice the routes of some nets into a DEF

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_entries(path):
    """Yield the DEF's lines, with each entry of the NETS section as one block"""
    section = False
    entry = []
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                yield None, line
                continue
            if section and line.startswith("END NETS"):
                section = False
                yield None, line
                continue
            if not section:
                yield None, line
                continue
            match = NET_START.match(line)
            if match and not entry:
                name = match.group(1).replace("\\", "")
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield name, "".join(entry)
                entry = []
                name = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF that takes the routes")
    parser.add_argument("--source", required=True, help="DEF with the new routes")
    parser.add_argument("--frame", help="DEF whose other sections are kept, the start of the change")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Take the routed entries of the named nets
    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    routed = {}
    for name, text in net_entries(args.source):
        if name in wanted:
            if "ROUTED" not in text:
                sys.exit(f"def-splice: net {name} has no route in {args.source}")
            routed[name] = text
    missing = sorted(wanted - set(routed))
    if missing:
        sys.exit(f"def-splice: {len(missing)} nets are not in {args.source}, such as {missing[:3]}")

    # Replace their entries in the NETS section
    replaced = 0
    section = []
    inside = False
    for name, text in net_entries(args.into):
        if text.startswith("NETS "):
            inside = True
        if not inside:
            continue
        if name in routed:
            if "ROUTED" in text:
                sys.exit(f"def-splice: net {name} is still routed in {args.into}")
            section.append(routed[name])
            replaced += 1
        else:
            section.append(text)
        if text.startswith("END NETS"):
            break

    # Keep every other section as the frame has it, so that only nets differ
    with open(args.output, "w") as output:
        inside = False
        for name, text in net_entries(args.frame or args.into):
            if text.startswith("NETS "):
                inside = True
                output.write("".join(section))
            elif not inside:
                output.write(text)
            if text.startswith("END NETS"):
                inside = False
    if replaced != len(routed):
        sys.exit(f"def-splice: {replaced} of {len(routed)} nets found in {args.into}")
    print(f"def-splice: {replaced} routed nets spliced into {args.output}")


if __name__ == "__main__":
    main()
