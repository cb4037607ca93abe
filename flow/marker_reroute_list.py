#!/usr/bin/env python3
"""The nets to route again for one marker round (flow/marker_rounds.sh).

usage: marker_reroute_list.py MARKERS ROUTED OUT

MARKERS is a report of flow/marker_check.tcl, ROUTED the stage's list of
routed nets. OUT gets the same lines, each naming only the nets to route
again: on M3 and above, those of the pair that the stage routed, since the
other one is a held wire and a routing blockage over the marker
steers the new route away; on M1 and M2, where the wires end at pins and a
blockage can shut a pin off, both nets of the pair, which then see each
other in the router. A marker without a routed net, or a line that does
not parse, fails.
"""
import re
import sys

LINE = re.compile(r'^(\S.* on (\S+) at [-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+): (\S.*)$')


def main(markers, routed, out):
    ours = {name.replace('\\', '') for name in open(routed).read().split()}
    lines = open(markers).read().strip().split('\n')
    if not lines or not lines[0].split()[0].isdigit():
        sys.exit(f'{markers}: no count on its first line')
    result = [lines[0]]
    for line in lines[1:]:
        match = LINE.match(line)
        if not match:
            sys.exit(f'{markers}: unparsed marker line: {line}')
        head, layer, pair = match.groups()
        names = pair.split()
        keep = [name for name in names if name.strip('{}').replace('\\', '') in ours]
        if not keep:
            sys.exit(f'{markers}: no routed net in: {line}')
        result.append(f"{head}: {' '.join(names if layer in ('M1', 'M2') else keep)}")
    if int(lines[0].split()[0]) != len(lines) - 1:
        sys.exit(f'{markers}: the count on its first line is not the number of markers')
    with open(out, 'w') as stream:
        stream.write('\n'.join(result) + '\n')


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
