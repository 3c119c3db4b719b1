#!/usr/bin/env python3
"""Build the source tree of a speed grade: the repository's build files, release 1.4's patched copy over them, and
the grade's own files over both."""

import argparse
import json
import re
import os
import shutil
import subprocess
import sys
import tempfile

BASE_PATHS = ['Makefile', 'design.json', 'tools', 'flow', 'scripts', 'constraints', 'tb', 'tests', 'model', 'doc', 'eco',
              'runs/clones.rst']
PATCHED_PATHS = ['design.json', 'rtl', 'doc', 'model', 'tb', 'tests/cases']
# grade folder to tree folder
OVERLAYS = {'rtl': 'rtl', 'flow': 'flow', 'constraints': 'constraints', 'runs': 'runs'}


def copy_path(source, target):
    if os.path.isdir(source):
        shutil.copytree(source, target, symlinks=True, dirs_exist_ok=True)
    else:
        os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
        shutil.copy(source, target)


def fold_runs(stage, folds, label):
    """Segments that a generator adds to a testbench run, with the tree's own model."""
    for fold in folds:
        run, script = fold.split('=', 1)
        result = subprocess.run([sys.executable, '-B', script, '--into', run, '--out', 'tests/cases'], cwd=stage,
                                capture_output=True, text=True)
        if result.returncode != 0 or not result.stdout.startswith(f'{run}:'):
            sys.exit(f'{label}: {script} failed on run {run}\n{result.stdout[-3000:]}{result.stderr[-3000:]}')


def tracked(base, paths):
    listing = subprocess.run(['git', '-C', base, 'ls-files', '--', *paths], capture_output=True, text=True, check=True)
    return listing.stdout.split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='repository root')
    parser.add_argument('--patched', required=True, help="release 1.4's patched copy")
    parser.add_argument('--grade', required=True, help="the grade's folder")
    parser.add_argument('--period', type=float, required=True)
    parser.add_argument('--tree', required=True)
    parser.add_argument('--design', required=True, help='design file that names the tree from the repository root')
    parser.add_argument('--fold', action='append', default=[], metavar='RUN=SCRIPT',
                        help="a generator that adds segments to a testbench run in the tree's tests/cases")
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.tree)), exist_ok=True)
    stage = tempfile.mkdtemp(prefix='grade-', dir=os.path.dirname(os.path.abspath(args.tree)))
    try:
        for name in tracked(args.base, BASE_PATHS + [args.grade]):
            copy_path(os.path.join(args.base, name), os.path.join(stage, name))
        for name in PATCHED_PATHS:
            source = os.path.join(args.patched, name)
            if not os.path.exists(source):
                sys.exit(f'grade tree: {source} is missing')
            copy_path(source, os.path.join(stage, name))

        # the grade's own files
        design_path = os.path.join(stage, 'design.json')
        design = json.load(open(design_path))
        replaced = []
        added = []
        for folder, target in OVERLAYS.items():
            source = os.path.join(args.grade, folder)
            if not os.path.isdir(source):
                continue
            for name in sorted(os.listdir(source)):
                if name.startswith('.'):
                    continue
                relative = f'{target}/{name}'
                (replaced if os.path.exists(os.path.join(stage, relative)) else added).append(relative)
                copy_path(os.path.join(source, name), os.path.join(stage, relative))
        new_sources = [name for name in added if name.startswith('rtl/') and name.endswith('.sv')]
        top = design['files'].pop()
        design['files'] += new_sources + [top]
        for clock in design['clocks']:
            clock['period_ns'] = args.period
            clock['target_ns'] = args.period

        # Cases are named from the repository root in the patched copy; in the tree they lie below it.
        design['bench']['plusargs'] = [re.sub(r'\+cases=\S*tests/cases', '+cases=tests/cases', plusarg)
                                       for plusarg in design['bench']['plusargs']]

        fold_runs(stage, args.fold, 'grade tree')
        json.dump(design, open(design_path, 'w'), indent=2)

        # Only files whose content changed get a new date, so that the flow's date rules redo nothing else.
        os.makedirs(args.tree, exist_ok=True)
        subprocess.run(['rsync', '-rlpc', '--delete', '--exclude', '/build', f'{stage}/', f'{args.tree}/'], check=True)
    finally:
        shutil.rmtree(stage)

    # The tree's builds lie beside it, so that a new tree keeps them.
    link = os.path.join(args.tree, 'build')
    if not os.path.islink(link):
        os.makedirs(os.path.join(os.path.dirname(args.tree), 'build'), exist_ok=True)
        os.symlink('../build', link)

    # design file for the sign-off, which reads files from the repository root
    prefix = args.tree.rstrip('/') + '/'
    rooted = json.loads(json.dumps(design))
    rooted['files'] = [prefix + name for name in design['files']]
    rooted['bench']['files'] = [prefix + name for name in design['bench']['files']]
    rooted['bench']['data'] = [prefix + name for name in design['bench']['data']]
    rooted['bench']['plusargs'] = [plusarg.replace('+cases=tests/cases', f'+cases={prefix}tests/cases')
                                   for plusarg in design['bench']['plusargs']]
    rooted['spec'] = prefix + design['spec']
    rooted['model'] = prefix + design['model']
    text = json.dumps(rooted, indent=2)
    if not os.path.exists(args.design) or open(args.design).read() != text:
        open(args.design, 'w').write(text)

    print(f'grade tree: {args.tree}, {len(replaced)} files replaced, {len(added)} added, period {args.period} ns')
    for name in replaced + added:
        print(f'  {name}')


if __name__ == '__main__':
    main()
