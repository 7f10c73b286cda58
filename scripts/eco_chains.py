#!/usr/bin/env python3
# Scan chains after an ECO's insertions

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list of the start layout")
    parser.add_argument("--inserts", required=True, help="lines of new register, then the stage it goes ahead of")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the chains as lists of [name, inverted]
    comments = []
    chains = []
    for line in open(args.chains):
        line = line.rstrip("\n")
        if line.startswith("#"):
            comments.append(line)
        elif line.startswith("chain "):
            words = line.split()
            chains.append({"header": words, "flops": []})
        elif line.strip():
            position, name, inverted = line.split()
            chains[-1]["flops"].append([name, inverted == "yes"])

    # Put each new register ahead of its stage, which then holds one more inversion
    for line in open(args.inserts):
        if not line.strip():
            continue
        new, stage = [re.sub(r"\\", "", word) for word in line.rstrip("\n").split("\t")]
        for chain in chains:
            names = [flop[0] for flop in chain["flops"]]
            if stage in names:
                index = names.index(stage)
                chain["flops"].insert(index, [new, chain["flops"][index][1]])
                for flop in chain["flops"][index + 1:]:
                    flop[1] = not flop[1]
                print(f"eco-chains: {new} ahead of {stage} in chain {chain['header'][1]}")
                break
        else:
            sys.exit(f"eco-chains: {stage} is on no chain")

    # Every stage drives the next from QN, so a stage holds the complement at odd positions
    for chain in chains:
        for position, (name, inverted) in enumerate(chain["flops"]):
            if inverted != (position % 2 == 1):
                sys.exit(f"eco-chains: {name} at position {position} of chain {chain['header'][1]} has the wrong polarity")
        chain["header"][3] = str(len(chain["flops"]))
        chain["header"][6] = "yes" if len(chain["flops"]) % 2 == 1 else "no"

    with open(args.output, "w") as output:
        for line in comments:
            output.write(line + "\n")
        for chain in chains:
            output.write(" ".join(chain["header"]) + "\n")
            for position, (name, inverted) in enumerate(chain["flops"]):
                output.write(f"{position} {name} {'yes' if inverted else 'no'}\n")
    print(f"eco-chains: {args.output} holds {sum(len(c['flops']) for c in chains)} flip-flops")


if __name__ == "__main__":
    main()
