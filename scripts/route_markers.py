#!/usr/bin/env python3
# ------------------------------------------------------------------
# route_markers.py   Detailed-route markers by pass and by place
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

PASS_START = re.compile(r'Start (\d+)\w* (?:optimization|stubborn tiles) iteration')
VIOLATIONS = re.compile(r'Number of violations = (\d+)')
ELAPSED    = re.compile(r'DRT-0267\].*elapsed time = (\d+):(\d+):(\d+), memory = [\d.]+ \(MB\), peak = ([\d.]+) \((\w+)\)')
MARKER_BOX = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')


def passes(log_path):
    rows = []
    current = None
    for line in open(log_path, errors='replace'):
        match = PASS_START.search(line)
        if match:
            current = {'pass': int(match.group(1)), 'markers': None, 'seconds': None, 'memory': ''}
            rows.append(current)
            continue
        if current is None:
            continue
        match = VIOLATIONS.search(line)
        if match:
            current['markers'] = int(match.group(1))
            continue
        match = ELAPSED.search(line)
        if match and current['markers'] is not None and current['seconds'] is None:
            hours, minutes, seconds = (int(group) for group in match.group(1, 2, 3))
            current['seconds'] = 3600 * hours + 60 * minutes + seconds
            current['memory'] = f'{match.group(4)} {match.group(5)}'
    return rows


def print_passes(rows):
    print(f"{'pass':>4} {'markers':>8} {'pass min':>8} {'total min':>9}  peak memory")
    total = 0
    for row in rows:
        if row['markers'] is None or row['seconds'] is None:
            print(f"{row['pass']:>4} {'-':>8} {'-':>8} {'-':>9}  unfinished")
            continue
        total += row['seconds']
        print(f"{row['pass']:>4} {row['markers']:>8} {row['seconds'] / 60:>8.1f} {total / 60:>9.1f}  {row['memory']}")


def markers(report_path):
    found = []
    kind = None
    sources = ''
    for line in open(report_path, errors='replace'):
        match = re.match(r'\s*violation type:\s*(.*)', line)
        if match:
            kind = match.group(1).strip()
            continue
        match = re.match(r'\s*srcs:\s*(.*)', line)
        if match:
            sources = match.group(1).strip()
            continue
        match = MARKER_BOX.search(line)
        if match:
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            found.append((match.group(5), kind, x, y, sources))
    return found


def print_markers(found, square):
    print(f'{len(found)} markers')
    print()
    print('By layer and type')
    for (layer, kind), count in sorted(collections.Counter((m[0], m[1]) for m in found).items()):
        print(f'  {layer:6} {kind:32} {count:>7}')
    print()
    print(f'Densest {square:.0f} um squares (lower left corner)')
    squares = collections.Counter((int(m[2] // square), int(m[3] // square)) for m in found)
    for (column, row), count in squares.most_common(15):
        print(f'  x {column * square:6.0f}  y {row * square:6.0f}  {count:>6}')
    print()
    print('Sources named most often')
    sources = collections.Counter(name for m in found for name in m[4].split())
    for name, count in sources.most_common(15):
        print(f'  {name:50} {count:>6}')


parser = argparse.ArgumentParser(description='detailed-route markers by pass and by place')
parser.add_argument('--log', help='detailed-route log')
parser.add_argument('--report', help='marker report written by -output_drc')
parser.add_argument('--square', type=float, default=20.0, help='side of a counting square in um')
arguments = parser.parse_args()

if not arguments.log and not arguments.report:
    parser.error('give --log, --report or both')

if arguments.log:
    rows = passes(arguments.log)
    if not rows:
        sys.exit(f'route_markers: no detailed-route pass in {arguments.log}')
    print_passes(rows)

if arguments.report:
    found = markers(arguments.report)
    if not found:
        sys.exit(f'route_markers: no marker box in {arguments.report}')
    print_markers(found, arguments.square)
