#!/usr/bin/env python3
"""Writes the base cells that an ECO stage removed into the except list of a configuration's [frozen] table.

  eco_except.py --start BASE.def --final ECO.def --summary PATCH.rpt --config SIGNOFF.toml --target TARGET

The cells are those of the start DEF that the ECO's DEF lacks. Each must be one that the patch summary
lists as left without a load, and every such cell must be gone, or nothing is written.
"""

import argparse
import re
import sys

MARK = '# written by make {target}: the base cells that the ECO stage removed, from its DEF against the'
MARK_TAIL = "# base's; each is a gate that the patch left without a load"
# the stage places its fill again, so fill cells are not compared
FILL = re.compile(r'sg13g2_(fill|decap)_')


def components(path):
    names = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith('COMPONENTS '):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside and line.lstrip().startswith('- '):
                fields = line.split()
                if not FILL.match(fields[2]):
                    names.append(fields[1].replace('\\', ''))
    if not names:
        sys.exit(f'{path}: no components')
    return names


def removed_by_patch(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r'^base cells removed, left without a load: (\d+)\n((?:  .*\n)*)', text, re.M)
    if not match:
        sys.exit(f'{path}: no list of removed base cells')
    names = [line.split()[0].lstrip('\\').replace('\\', '') for line in match.group(2).splitlines()]
    if len(names) != int(match.group(1)):
        sys.exit(f'{path}: {len(names)} removed cells listed, {match.group(1)} counted')
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--target', required=True, help='make target named in the generated comment')
    arguments = parser.parse_args()

    final = set(components(arguments.final))
    gone = sorted(name for name in components(arguments.start) if name not in final)
    planned = set(removed_by_patch(arguments.summary))
    unplanned = [name for name in gone if name not in planned]
    kept = sorted(planned - set(gone))
    if unplanned:
        sys.exit(f'{len(unplanned)} base cells are gone that the patch did not remove, such as {unplanned[0]}')
    if kept:
        sys.exit(f'{len(kept)} cells that the patch removed are still in the ECO database, such as {kept[0]}')

    with open(arguments.config) as source:
        lines = source.read().split('\n')
    try:
        table = lines.index('[frozen]')
        first = next(index for index in range(table, len(lines)) if lines[index].startswith('except = ['))
        last = first if lines[first] == 'except = []' else next(index for index in range(first, len(lines))
                                                                 if lines[index] == ']')
    except (ValueError, StopIteration):
        sys.exit(f'{arguments.config}: no except list in a [frozen] table')
    if lines[first - 1] == MARK_TAIL:
        first -= 2
    block = [MARK.format(target=arguments.target), MARK_TAIL]
    block += ['except = ['] + [f'    "{name}",' for name in gone] + [']'] if gone else ['except = []']
    lines[first:last + 1] = block
    with open(arguments.config, 'w') as out:
        out.write('\n'.join(lines))
    print(f'{arguments.config}: {len(gone)} removed base cells in the except list of [frozen]')


if __name__ == '__main__':
    main()
