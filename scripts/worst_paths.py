"""Worst setup and hold paths of a sign-off run, as a short excerpt for the run records.

Usage: worst_paths.py SIGNOFF_DIR RUN COMMIT > runs/RUN_paths.txt

SIGNOFF_DIR holds the sign-off output folders of both levels (ldpc_processor
and ldpc_decoder). From each level's timing/func/SS/setup.rpt and
timing/func/FF/hold.rpt the path with the least slack is copied whole. A
missing report, or one in which no path has a slack line, stops the script
with an error.
"""
import re
import sys


def paths(text):
    return ['Startpoint:' + block for block in text.split('Startpoint:')[1:]]


def slack(path):
    match = re.search(r'^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)', path, re.M)
    return float(match.group(1)) if match else None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, run, commit = sys.argv[1:]
    print(f'# Worst setup (SS) and hold (FF) paths in mode func of both levels, run {run} (commit {commit}):')
    print('# written by scripts/worst_paths.py from sign-off\'s timing/func/<corner>/{setup,hold}.rpt,')
    print('# the path with the least slack in each file.')
    for level in ('ldpc_processor', 'ldpc_decoder'):
        for corner, kind in (('SS', 'setup'), ('FF', 'hold')):
            name = f'{folder}/{level}/timing/func/{corner}/{kind}.rpt'
            with open(name) as handle:
                timed = [path for path in paths(handle.read()) if slack(path) is not None]
            if not timed:
                sys.exit(f'worst_paths: no path with a slack in {name}')
            print(f'\n## {level}, {kind} at {corner}\n')
            print(min(timed, key=slack).rstrip())


if __name__ == '__main__':
    main()
