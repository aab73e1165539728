#!/usr/bin/env python3
"""Wires that an ECO kept, removed and added, net by net, from two DEFs."""
import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r'^via(\d)_?(\d)', re.IGNORECASE)


def read_nets(path):
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ''
            if word == 'NETS':
                section = 'nets'
                continue
            if word == 'SPECIALNETS':
                section = 'special'
                continue
            if word == 'END':
                section = None
                continue
            if section is None:
                continue
            if word == '-':
                tokens = line.split()
                name = tokens[1]
                pins = re.findall(r'\( (\S+) (\S+) \)', line.split('+')[0])
                current = {'pins': set(pins), 'shapes': collections.Counter(), 'special': section == 'special'}
                nets[(section, name)] = current
                text = line
            else:
                text = line
            if current is None:
                continue
            if word == '(':
                current['pins'].update(re.findall(r'\( (\S+) (\S+) \)', line.split('+')[0]))
            for part in re.split(r'\+ ROUTED|\+ FIXED|\+ COVER|\+ SHAPE \S+|\bNEW\b', text):
                part = part.strip().rstrip(';').strip()
                if not part or part.startswith('-') or part.startswith('+'):
                    continue
                if re.match(r'^M\d|^V\d|^Pad', part):
                    current['shapes'][' '.join(part.split())] += 1
    return nets


def shape_layers(shape):
    tokens = shape.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        match = VIA_NAME.match(token)
        if match:
            low = int(match.group(1))
            layers |= {f'M{low}', f'V{low}', f'M{low + 1}'}
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('eco')
    parser.add_argument('--nets', help='write the table of changed nets here')
    args = parser.parse_args()

    base = read_nets(args.base)
    eco = read_nets(args.eco)
    if not base or not eco:
        sys.exit('eco_wire_diff: no NETS section read')

    rows = []
    masks = collections.Counter()
    for key in sorted(set(base) | set(eco)):
        before = base.get(key, {'pins': set(), 'shapes': collections.Counter()})
        after = eco.get(key, {'pins': set(), 'shapes': collections.Counter()})
        if before['shapes'] == after['shapes'] and before['pins'] == after['pins']:
            continue
        kept = sum((before['shapes'] & after['shapes']).values())
        removed = before['shapes'] - after['shapes']
        added = after['shapes'] - before['shapes']
        layers = set()
        for shape in list(removed) + list(added):
            layers |= shape_layers(shape)
        for layer in layers:
            masks[layer] += 1
        kind = 'new' if key not in base else 'base'
        gained = len(after['pins'] - before['pins'])
        lost = len(before['pins'] - after['pins'])
        rows.append((key[1], kind, gained, lost, kept, sum(removed.values()), sum(added.values()),
                     ' '.join(sorted(layers, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)))))

    lines = [f'{"net":40s} {"kind":4s} {"+pin":>4s} {"-pin":>4s} {"kept":>5s} {"gone":>5s} {"new":>5s}  layers']
    for row in rows:
        lines.append(f'{row[0]:40s} {row[1]:4s} {row[2]:4d} {row[3]:4d} {row[4]:5d} {row[5]:5d} {row[6]:5d}  {row[7]}')
    order = sorted(masks, key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    lines.append(f'nets changed: {len(rows)}')
    lines.append('layers changed: ' + (' '.join(f'{name}({masks[name]})' for name in order) or 'none'))
    text = '\n'.join(lines)
    if args.nets:
        with open(args.nets, 'w') as handle:
            handle.write(text + '\n')
    print(text)


if __name__ == '__main__':
    main()
