#!/usr/bin/env python3
"""Flow timing against sign-off timing on the same routed layout."""
import argparse
import os
import sys

CORNERS = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}


def fail(message):
    sys.exit(f'FAIL {message}')


def read_flow(reports, mode, corner):
    summary = os.path.join(reports, f'final_{mode}_{corner}.txt')
    ends = os.path.join(reports, f'final_{mode}_{corner}_ends.tsv')
    figures = {}
    for path in (summary, ends):
        if not os.path.isfile(path):
            fail(f'{path} is missing')
    with open(summary) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] in ('setup_wns', 'hold_wns'):
                figures[fields[0]] = float(fields[1])
    if set(figures) != {'setup_wns', 'hold_wns'}:
        fail(f'{summary} has no setup_wns or hold_wns line')
    slacks = {'setup': {}, 'hold': {}}
    with open(ends) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3 or fields[0] not in slacks:
                fail(f'{ends}:{number}: unparsed line')
            slacks[fields[0]].setdefault(fields[1], float(fields[2]))
    return figures, slacks


def read_signoff(timing, mode, corner):
    path = os.path.join(timing, mode, CORNERS[corner], 'sta.tsv')
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    worst = {}
    slacks = {'setup': {}, 'hold': {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'worst' and len(fields) == 3:
                worst['setup' if fields[1] == 'max' else 'hold'] = float(fields[2])
            elif fields[0] == 'slack' and len(fields) >= 6:
                check = 'setup' if fields[1] == 'max' else 'hold'
                slack = float(fields[4])
                if fields[5] not in slacks[check] or slack < slacks[check][fields[5]]:
                    slacks[check][fields[5]] = slack
    if set(worst) != {'setup', 'hold'}:
        fail(f'{path} has no worst max or worst min line')
    return worst, slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--flow', required=True, help='folder of the flow final reports')
    parser.add_argument('--signoff', required=True, help='timing folder of a sign-off run')
    parser.add_argument('--modes', default='func')
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--limit', type=float, help='largest setup WNS difference at the slow corner')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    lines = [f'level {args.level}', f'flow {args.flow}', f'signoff {args.signoff}', '']
    lines.append('mode corner check flow_wns signoff_wns difference')
    summary = {}
    ends = []
    for mode in args.modes.split(','):
        for corner in CORNERS:
            flow, flow_ends = read_flow(args.flow, mode, corner)
            signoff, signoff_ends = read_signoff(args.signoff, mode, corner)
            for check in ('setup', 'hold'):
                difference = flow[f'{check}_wns'] - signoff[check]
                summary[(mode, corner, check)] = difference
                lines.append(f'{mode} {corner} {check} {flow[check + "_wns"]:+.3f} {signoff[check]:+.3f} {difference:+.3f}')
                worst = sorted(signoff_ends[check].items(), key=lambda item: item[1])[:args.count]
                for endpoint, slack in worst:
                    found = flow_ends[check].get(endpoint)
                    ends.append((mode, corner, check, endpoint, slack, found))
    lines.append('')
    lines.append(f'worst {args.count} sign-off endpoints: mode corner check signoff flow difference endpoint')
    missing = 0
    for mode, corner, check, endpoint, slack, found in ends:
        if found is None:
            missing += 1
            lines.append(f'{mode} {corner} {check} {slack:+.3f} - - {endpoint}')
        else:
            lines.append(f'{mode} {corner} {check} {slack:+.3f} {found:+.3f} {found - slack:+.3f} {endpoint}')
    lines.append('')
    lines.append(f'endpoints not among the flow report\'s worst: {missing}')
    status = 0
    if args.limit is not None:
        for mode in args.modes.split(','):
            difference = summary[(mode, 'slow', 'setup')]
            verdict = 'PASS' if abs(difference) <= args.limit else 'FAIL'
            status |= verdict == 'FAIL'
            lines.append(f'{verdict} {args.level} {mode} slow setup WNS difference {difference:+.3f} ns (limit {args.limit})')
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:4 + 4 * len(args.modes.split(',')) + 1]))
    print('\n'.join(lines[-3:]))
    sys.exit(status)


if __name__ == '__main__':
    main()
