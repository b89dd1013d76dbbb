#!/usr/bin/env python3
"""Copy of an OpenRCX rules file with every capacitance scaled by one factor."""
import argparse
import re
import sys


def scale(lines, factor):
    table = None
    rows = 0
    out = []
    for line in lines:
        fields = line.split()
        if re.match(r'^Metal \d+ ', line):
            table = 'resistance' if 'RESOVER' in fields else 'capacitance'
        elif fields[:1] == ['END']:
            table = None if fields[1:2] == ['DIST'] else table
        elif table == 'capacitance' and len(fields) == 4 and re.match(r'^[0-9.eE+-]+$', fields[0]):
            distance, coupling, fringe, resistance = fields
            line = f'{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}\n'
            rows += 1
        out.append(line)
    return out, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('rules')
    parser.add_argument('factor', type=float)
    parser.add_argument('output')
    args = parser.parse_args()
    with open(args.rules) as handle:
        lines = handle.readlines()
    out, rows = scale(lines, args.factor)
    if rows == 0:
        sys.exit(f'{args.rules}: no capacitance rows found')
    with open(args.output, 'w') as handle:
        handle.writelines(out)
    print(f'{args.output}: {rows} capacitance rows scaled by {args.factor}')


if __name__ == '__main__':
    main()
