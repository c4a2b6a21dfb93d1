#!/usr/bin/env python3
# Nets wired on given layers

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description="List the signal nets of a DEF whose routing uses any of the layers or vias named")
    parser.add_argument("def_file")
    parser.add_argument("--layers", nargs="+", required=True, help="layer names, and vias whose names contain them")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pattern = re.compile(r"\b(" + "|".join(re.escape(layer) for layer in arguments.layers) + r")\b")
    found = []
    net = None
    hit = False
    in_nets = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if net is not None and hit:
                    found.append(net)
                net = stripped.split()[1]
                hit = False
            elif net is not None and not hit and ("ROUTED" in stripped or stripped.startswith("NEW")):
                hit = bool(pattern.search(stripped))
    if net is not None and hit:
        found.append(net)
    if not in_nets:
        raise SystemExit(f"wired_nets: no NETS section in {arguments.def_file}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(found) + "\n")
    print(f"wired_nets: {len(found)} nets on {', '.join(arguments.layers)} in {arguments.def_file}")


if __name__ == "__main__":
    main()
