#!/usr/bin/env python3
"""Merges the last fixes that flow/eco_draw.tcl drew in each mode into one
list for flow/eco_last.tcl.

A cell keeps one threshold-voltage swap, and a pin the larger number of
hold buffers that either mode asks for and one slew fix, a move to another
branch or a half-way buffer, which goes before the hold buffers of the same
pin. Comment lines that say why stay with their fix, and the lines
"# no fix:" are kept once. More than --max fixes stop the stage: the repair
rounds before it have then left more than last fixes are meant for.
"""
import argparse
import sys


def read_list(path):
    """(comment, fix) pairs and the no-fix lines of one drawn list."""
    fixes, unfixed, comment = [], [], None
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line:
                continue
            if line.startswith("# no fix:"):
                unfixed.append(line)
            elif line.startswith("#"):
                comment = line
            else:
                words = line.split()
                if not ((len(words) == 4 and words[0] == "buffer" and words[3] in ("near", "half"))
                        or (len(words) == 3 and words[0] in ("move", "swap"))):
                    sys.exit(f"{path}: unparsed line: {line}")
                fixes.append((comment, words))
                comment = None
    return fixes, unfixed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+")
    parser.add_argument("--max", type=int, default=60)
    args = parser.parse_args()
    swaps, half, near, unfixed, order = {}, {}, {}, [], []
    for path in args.lists:
        fixes, misses = read_list(path)
        for line in misses:
            if line not in unfixed:
                unfixed.append(line)
        counts = {}
        for comment, words in fixes:
            pin = words[1]
            if pin not in order:
                order.append(pin)
            if words[0] == "swap":
                swaps.setdefault(pin, (comment, words))
            elif words[0] == "move" or words[3] == "half":
                half.setdefault(pin, (comment, words))
            else:
                counts.setdefault(pin, []).append((comment, words))
        for pin, lines in counts.items():
            if len(lines) > len(near.get(pin, [])):
                near[pin] = lines
    total = len(swaps) + len(half) + sum(len(lines) for lines in near.values())
    print("# last fixes merged from " + " ".join(args.lists) + " (flow/eco_draw_merge.py)")
    for line in unfixed:
        print(line)
    for comment, words in swaps.values():
        if comment:
            print(comment)
        print(" ".join(words))
    for pin in order:
        for comment, words in ([half[pin]] if pin in half else []) + near.get(pin, []):
            if comment:
                print(comment)
            print(" ".join(words))
    print(f"# {total} fixes, {len(unfixed)} misses without a fix")
    if total > args.max:
        sys.exit(f"{total} last fixes drawn, more than {args.max}")


if __name__ == "__main__":
    main()
