#!/usr/bin/env python3
"""Input pin capacitance of a block's Liberty views against a bound."""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;')
CAPACITANCE = re.compile(r'^\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([-0-9.eE+]+)\s*;')
UNIT = re.compile(r'^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)')


def read_inputs(path):
    """Largest capacitance of each input pin, in pF."""
    scale = None
    pins = {}
    name = None
    depth = 0
    pin_depth = None
    direction = None
    largest = None
    with open(path) as liberty:
        for line in liberty:
            unit = UNIT.match(line)
            if unit:
                value, label = float(unit.group(1)), unit.group(2).lower()
                scale = value * {'pf': 1.0, 'ff': 1e-3}[label]
            match = PIN.match(line)
            if match and pin_depth is None:
                name, pin_depth, direction, largest = match.group(1), depth, None, None
            elif pin_depth is not None:
                found = DIRECTION.match(line)
                if found:
                    direction = found.group(1)
                found = CAPACITANCE.match(line)
                if found and depth == pin_depth + 1:
                    value = float(found.group(2))
                    largest = value if largest is None else max(largest, value)
            depth += line.count('{') - line.count('}')
            if pin_depth is not None and depth <= pin_depth:
                if direction == 'input':
                    if largest is None:
                        sys.exit(f'{path}: input {name} has no capacitance')
                    pins[name] = largest
                pin_depth = None
    if scale is None:
        sys.exit(f'{path}: no capacitive_load_unit')
    if depth != 0:
        sys.exit(f'{path}: unbalanced braces')
    return {name: value * scale for name, value in pins.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--max-pf', type=float, required=True)
    parser.add_argument('--pin-max-pf', action='append', default=[], metavar='PIN=PF',
                        help='own bound of one input, such as a clock that drives its tree root')
    parser.add_argument('--min-inputs', type=int, required=True)
    parser.add_argument('liberty', nargs='+')
    args = parser.parse_args()

    bounds = {}
    for entry in args.pin_max_pf:
        name, _, value = entry.partition('=')
        try:
            bounds[name] = float(value)
        except ValueError:
            sys.exit(f'--pin-max-pf {entry}: no capacitance')

    failed = False
    for path in args.liberty:
        pins = read_inputs(path)
        if len(pins) < args.min_inputs:
            sys.exit(f'{path}: {len(pins)} inputs read, expected at least {args.min_inputs}')
        worst = sorted(pins.items(), key=lambda item: -item[1])
        missing = sorted(set(bounds) - set(pins))
        if missing:
            sys.exit(f'{path}: no input {", ".join(missing)}')
        over = [(name, value) for name, value in worst if value > bounds.get(name, args.max_pf)]
        print(f'{path}: {len(pins)} inputs, largest ' +
              ', '.join(f'{name} {value:.4f} pF' for name, value in worst[:4]))
        for name, value in over:
            print(f'  over {bounds.get(name, args.max_pf):.4f} pF: {name} {value:.4f} pF')
        failed = failed or bool(over)
    own = ''.join(f', {name} at most {value:.4f} pF' for name, value in sorted(bounds.items()))
    print('INPUT CAP FAIL' if failed else f'INPUT CAP PASS: every input at most {args.max_pf:.4f} pF{own}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
