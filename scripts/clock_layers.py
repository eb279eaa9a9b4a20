#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_layers.py   Routed clock wire length by layer
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

# Net groups, first match wins
GROUPS = [
    ('cfg_clk',       re.compile(r'cfg_clk')),
    ('root',          re.compile(r'^(pclk|pclk_root|clock_trunk_root_out)$')),
    ('trunk',         re.compile(r'^clock_trunk_\d+_\d+_out$')),
    ('pads',          re.compile(r'^clock_pad_\d+_out$')),
    ('macro feeds',   re.compile(r'^clock_macro_\d+_out$')),
    ('gate outputs',  re.compile(r'^clk_(ab|ba|free|retry_a|retry_b)(_clone\d+)?$')),
    ('tree upper',    re.compile(r'^clknet_\d+_(\d+__leaf_)?clk_')),
    ('tree leaves',   re.compile(r'^clknet_leaf_')),
    ('other',         re.compile(r'.')),
]


def group_of(name):
    for label, pattern in GROUPS:
        if pattern.search(name):
            return label
    return 'other'


def via_layers(name):
    """The two metal layers that a via joins, from names such as VIA34 or M5_M4_via."""
    match = re.match(r'VIA(\d)(\d)', name) or re.match(r'M(\d+)_M(\d+)', name)
    if not match:
        return None
    return f'M{match.group(1)}', f'M{match.group(2)}'


def route_lengths(statement):
    """(layer, length in DBU) of every wire of one net. A via moves the
    path to its other layer, as DEF's routing syntax has it."""
    segments = []
    for part in re.split(r'\b(?:ROUTED|FIXED|COVER|NEW)\b', statement)[1:]:
        tokens = re.findall(r'\(|\)|[^\s()]+', part)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ('TAPER', 'VIRTUAL'):
                index += 1
                continue
            if token in ('TAPERRULE', 'STYLE', 'MASK'):
                index += 2
                continue
            if token == 'RECT':
                index = tokens.index(')', index) + 1
                continue
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
                if previous is not None:
                    segments.append((layer, abs(x - previous[0]) + abs(y - previous[1])))
                previous = (x, y)
                index = close + 1
                continue
            if token in (';', '+'):
                break
            pair = via_layers(token)
            if pair:
                layer = pair[1] if layer == pair[0] else pair[0]
            index += 1
    return segments


def read_def(path):
    """Yields (net name, use, [(layer, length in DBU)]) for every net of the NETS section."""
    text = open(path, errors='replace').read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    if not units:
        sys.exit(f'clock_layers: no UNITS line in {path}')
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        sys.exit(f'clock_layers: no NETS section in {path}')
    nets = []
    for statement in text[start:end].split(';')[1:]:
        statement = statement.strip()
        if not statement.startswith('-'):
            continue
        name = statement.split()[1]
        use = re.search(r'\+\s*USE\s+(\w+)', statement)
        nets.append((name, use.group(1) if use else 'SIGNAL', route_lengths(statement)))
    return int(units.group(1)), nets


def main():
    parser = argparse.ArgumentParser(description='Routed clock wire length by net group and layer')
    parser.add_argument('def_file')
    args = parser.parse_args()

    dbu, nets = read_def(args.def_file)
    clock_nets = [net for net in nets if net[1] == 'CLOCK']
    if not clock_nets:
        sys.exit(f'clock_layers: no net with USE CLOCK in {args.def_file}')
    lengths = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    unrouted = []
    for name, _, segments in clock_nets:
        group = group_of(name)
        counts[group] += 1
        if not segments:
            unrouted.append(name)
        for layer, length in segments:
            lengths[group][layer] += length / dbu
    layers = sorted({layer for group in lengths.values() for layer in group},
                    key=lambda layer: int(re.sub(r'\D', '', layer) or 0))

    print(f'Routed clock wires of {args.def_file} (um)')
    print()
    print(f"{'group':14} {'nets':>6} " + ' '.join(f'{layer:>9}' for layer in layers) + f" {'total':>9}")
    for label, _ in GROUPS:
        if not counts[label]:
            continue
        row = lengths[label]
        print(f'{label:14} {counts[label]:>6} ' + ' '.join(f'{row[layer]:>9.1f}' for layer in layers)
              + f' {sum(row.values()):>9.1f}')
    print()
    print(f'{len(unrouted)} clock nets without wires')
    for name in unrouted[:20]:
        print(f'  {name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
