#!/usr/bin/env python3
"""Sets two lists of scripts/clock_points.tcl side by side: for every point,
how much later the second list's arrival is at its input, across the cell,
and below it down to its registers' mean. Fails on a point missing from
either list or on a line it can't read."""
import sys


def read(path):
    points = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ('gate', 'buffer'):
                sys.exit(f'{path}:{number}: unread line: {line.rstrip()}')
            try:
                values = [float(value) for value in fields[2:5]]
                below = None if fields[5] == '-' else float(fields[5])
            except ValueError:
                sys.exit(f'{path}:{number}: unread line: {line.rstrip()}')
            points[fields[1]] = (fields[0], *values, below)
    if not points:
        sys.exit(f'{path}: no points')
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: clock_points_diff.py FIRST SECOND')
    first, second = read(sys.argv[1]), read(sys.argv[2])
    if set(first) != set(second):
        missing = sorted(set(first) ^ set(second))
        sys.exit(f'points in one list only: {" ".join(missing[:10])}')
    print(f'{"point":52} {"kind":6} {"input":>7} {"cell":>6} {"below":>6} {"slew in":>15}')
    for name in sorted(first, key=lambda n: (first[n][0], n)):
        kind, in_a, out_a, slew_a, below_a = first[name]
        _, in_b, out_b, slew_b, below_b = second[name]
        below = '-' if below_a is None or below_b is None else \
            f'{(below_b - out_b) - (below_a - out_a):+6.1f}'
        print(f'{name:52} {kind:6} {in_b - in_a:+7.1f} {(out_b - in_b) - (out_a - in_a):+6.1f} {below:>6} '
              f'{slew_a:6.1f} -> {slew_b:5.1f}')


main()
