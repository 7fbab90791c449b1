#!/usr/bin/env python3
"""The configured runs of each configuration on two testbenches, an earlier commit's and this one's.

  bench_before_after.py files ROOT CONFIG
      prints the RTL and bench files that CONFIG (a design description) names, under ROOT
  bench_before_after.py run OUT OLD NEW CONFIG...
      runs OUT/NAME/old/obj/bench from OLD and OUT/NAME/new/obj/bench from NEW, NAME being the
      configuration's file name with its folder, on every plusargs entry of CONFIG with the first
      clock's period added last, as sign-off's bench check runs them (from zero initial values),
      and prints a reStructuredText table: result, clk cycles at the end, and rows checked,
      unchecked and skipped over the entry's tests, before and after

A run whose result or summary cannot be read fails the script; it prints no figure for it.
"""

import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROWS = re.compile(r'^rows checked (\d+), unchecked (\d+)(?:, skipped (\d+))?', re.M)
CYCLES = re.compile(r'^clk resets \d+, pclk resets \d+, (\d+) clk cycles$', re.M)


def name_of(config):
    return config.replace('/', '_').removesuffix('.json')


def files(root, config):
    description = json.load(open(os.path.join(root, config)))
    return [os.path.join(root, path) for path in description['files'] + description['bench']['files']]


def run_one(bench, root, plusargs):
    try:
        result = subprocess.run([os.path.abspath(bench)] + plusargs, cwd=root, capture_output=True, text=True,
                                timeout=300)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return {'result': 'time-out'}
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    passed = result.returncode == 0 and 'BENCH PASS' in lines and 'BENCH FAIL' not in lines
    rows = ROWS.findall(log)
    cycles = CYCLES.findall(log)
    if passed and (not rows or not cycles):
        raise SystemExit(f'{bench} {" ".join(plusargs)}: no summary read')
    return {'result': 'pass' if passed else 'FAIL',
            'cycles': int(cycles[-1]) if cycles else None,
            'checked': sum(int(r[0]) for r in rows),
            'unchecked': sum(int(r[1]) for r in rows),
            'skipped': sum(int(r[2] or 0) for r in rows)}


def cell(outcome):
    if outcome['result'] != 'pass':
        return outcome['result']
    text = f"{outcome['cycles']:,} / {outcome['checked']:,}"
    if outcome['unchecked']:
        text += f" / {outcome['unchecked']:,} unchecked"
    if outcome['skipped']:
        text += f" / {outcome['skipped']:,} skipped"
    return text


def run(out, old, new, configs):
    jobs = []
    for config in configs:
        description = json.load(open(os.path.join(new, config)))
        period = description['clocks'][0]['period_ns']
        for entry in description['bench']['plusargs']:
            plusargs = entry.split() + [f'+period_ns={period}']
            for side, root in (('old', old), ('new', new)):
                jobs.append((config, entry, side, os.path.join(out, name_of(config), side, 'obj', 'bench'), root,
                             plusargs))
    with ThreadPoolExecutor(max_workers=int(os.environ.get('JOBS', '8'))) as pool:
        outcomes = list(pool.map(lambda job: run_one(job[3], job[4], job[5]), jobs))
    table = {}
    for job, outcome in zip(jobs, outcomes):
        table.setdefault((job[0], job[1]), {})[job[2]] = outcome
    print('.. list-table:: Configured runs before and after (clk cycles / rows checked)')
    print('   :header-rows: 1')
    print()
    print('   * - Configuration')
    print('     - Run')
    print('     - Before')
    print('     - After')
    failed = 0
    for (config, entry), sides in table.items():
        print(f'   * - {config}')
        print(f'     - ``{entry}``')
        print(f"     - {cell(sides['old'])}")
        print(f"     - {cell(sides['new'])}")
        failed += sides['new']['result'] != 'pass'
    print()
    print(f'{len(table)} runs, {failed} failing after')
    return 1 if failed else 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == 'files':
        print(' '.join(files(sys.argv[2], sys.argv[3])))
        return 0
    if len(sys.argv) >= 6 and sys.argv[1] == 'run':
        return run(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    raise SystemExit(__doc__)


if __name__ == '__main__':
    sys.exit(main())
