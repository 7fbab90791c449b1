#!/usr/bin/env python3
"""Cells that an ECO added, resized or moved, from the DEF files of its start and of the revision
it makes (rev B on the base, A1 on the base, B1 on rev B); --revision names the revision counted."""

import argparse
import re
import sys

FILL = re.compile(r'^sg13g2_(fill|decap)_')


def components(path):
    text = open(path).read()
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS', start)
    if start < 0 or end < 0:
        raise SystemExit(f'{path}: no COMPONENTS section')
    cells = {}
    for entry in text[start:end].split(';')[1:]:
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    if not cells:
        raise SystemExit(f'{path}: no component read')
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patch_report')
    parser.add_argument('base_def')
    parser.add_argument('revised_def')
    parser.add_argument('--budget', type=int, required=True)
    parser.add_argument('--revision', required=True, help='the revision counted, as the report names it')
    arguments = parser.parse_args()

    report = open(arguments.patch_report).read()
    claimed = re.search(r'^cells added: (\d+)$', report, re.M)
    if not claimed:
        raise SystemExit(f'{arguments.patch_report}: no count of added cells')

    base = {name: cell for name, cell in components(arguments.base_def).items() if not FILL.match(cell[0])}
    revised = {name: cell for name, cell in components(arguments.revised_def).items() if not FILL.match(cell[0])}
    added = sorted(set(revised) - set(base))
    removed = sorted(set(base) - set(revised))
    resized = sorted(name for name in set(base) & set(revised) if base[name][0] != revised[name][0])
    moved = sorted(name for name in set(base) & set(revised)
                   if base[name][0] == revised[name][0] and base[name][1] != revised[name][1])

    for label, names in (('added', added), ('resized', resized), ('moved', moved), ('removed', removed)):
        print(f'{label} {len(names)}')
        for name in names:
            print(f'  {name} {revised.get(name, base.get(name))[0]}')
    total = len(added) + len(resized) + len(moved)
    print(f'the patch adds {claimed.group(1)} cells, the ECO stage the other {len(added) - int(claimed.group(1))}')
    verdict = 'PASS' if total <= arguments.budget else 'FAIL'
    print(f'{verdict} {arguments.revision} cells added, resized or moved: {total} (budget {arguments.budget})')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
