#!/usr/bin/env python3
"""Build the source tree of derivative C128: the repository's build files, release 1.4's patched copy over them, the
derivative's patches applied to that, and its own files over all of it."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from grade_tree import copy_path, fold_runs, tracked  # noqa: E402

BASE_PATHS = ['Makefile', 'design.json', 'tools', 'flow', 'scripts', 'constraints', 'tb', 'tests', 'model', 'doc', 'eco',
              'grade166', 'runs/clones.rst']
PATCHED_PATHS = ['design.json', 'rtl', 'doc', 'model', 'tb', 'tests/cases']
OVERLAYS = ['rtl', 'flow', 'constraints', 'tb', 'scripts', 'model', 'doc', 'runs', 'tests']
TOOL_OVERLAY = 'tools/c128'
TOP = 'hussar_eca'
MACROS = {'RM_IHPSG13_1P_256x64_c2_bm_bist': 'RM_IHPSG13_1P_512x64_c2_bm_bist',
          'RM_IHPSG13_2P_256x32_c2_bm_bist': 'RM_IHPSG13_2P_512x32_c2_bm_bist'}

# files that name the top module or its netlist, where the derivative's name replaces 1.3's
TOP_NAMED = ['flow/flow.mk', 'flow/setup.tcl', 'flow/handoff.tcl', 'flow/gds.py', 'scripts/handoff_faults.py',
             'scripts/handoff_manifest.py', 'scripts/handoff_timing.tcl', 'tools/eqcheck.sh', 'tools/eqcheck.yaml',
             'tools/eqcheck_netlists.sh', 'tb/hussar_eca_tb.sv', 'tb/scan/scan_shift_tb.sv',
             'tb/xcheck/hussar_eca_xcheck_tb.sv', 'tb/tb.mk']
TOP_PATTERN = re.compile(r'\bhussar_eca\b')
# folders whose scripts name the memories, where the 512-word macros replace the 256-word ones
MACRO_FOLDERS = ['flow', 'scripts', 'tools', 'tb', 'tests/cases']


def apply_patches(stage, folder):
    names = sorted(name for name in os.listdir(folder) if name.endswith('.patch')) if os.path.isdir(folder) else []
    for name in names:
        with open(os.path.join(folder, name)) as stream:
            result = subprocess.run(['patch', '-p1', '-d', stage, '--forward', '--batch', '--no-backup-if-mismatch',
                                     '-s'], stdin=stream, capture_output=True, text=True)
        if result.returncode:
            sys.exit(f'c128 tree: {name} does not apply\n{result.stdout}{result.stderr}')
    return names


def overlay(stage, source, target, replaced, added):
    for root, _, files in os.walk(source):
        for name in sorted(files):
            if name.startswith('.'):
                continue
            relative = os.path.join(target, os.path.relpath(os.path.join(root, name), source))
            (replaced if os.path.exists(os.path.join(stage, relative)) else added).append(relative)
            copy_path(os.path.join(root, name), os.path.join(stage, relative))


def rename(stage, names, pattern, replacement):
    changed = []
    for name in names:
        path = os.path.join(stage, name)
        if not os.path.exists(path):
            continue
        text = open(path).read()
        new = pattern.sub(replacement, text) if hasattr(pattern, 'sub') else text.replace(pattern, replacement)
        if new != text:
            open(path, 'w').write(new)
            changed.append(name)
    return changed


def cases_key(stage):
    digest = hashlib.sha256()
    for name in sorted(os.listdir(os.path.join(stage, 'model'))):
        if name.endswith('.py'):
            digest.update(name.encode())
            digest.update(open(os.path.join(stage, 'model', name), 'rb').read())
    return digest.hexdigest()


def generate_cases(stage, tree, cache):
    """Cases come from the derivative's model. They are made again only when the model changes."""
    key = cases_key(stage)
    key_path = os.path.join(cache, 'cases.key')
    cached = os.path.join(cache, 'cases')
    if not (os.path.exists(key_path) and open(key_path).read() == key and os.path.isdir(cached)):
        print('c128 tree: generating the cases with the derivative model')
        for command in (['model/gen_cases.py'], ['model/gen_phases.py']):
            result = subprocess.run([sys.executable, '-B', *command], cwd=stage, capture_output=True, text=True)
            if result.returncode:
                sys.exit(f'c128 tree: {command[0]} failed\n{result.stdout[-3000:]}{result.stderr[-3000:]}')
        shutil.rmtree(cached, ignore_errors=True)
        shutil.copytree(os.path.join(stage, 'tests/cases'), cached)
        open(key_path, 'w').write(key)
    else:
        shutil.copytree(cached, os.path.join(stage, 'tests/cases'), dirs_exist_ok=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='repository root')
    parser.add_argument('--patched', required=True, help="release 1.4's patched copy")
    parser.add_argument('--derivative', required=True, help="the derivative's folder")
    parser.add_argument('--tree', required=True)
    parser.add_argument('--design', required=True, help='design file that names the tree from the repository root')
    parser.add_argument('--fold', action='append', default=[], metavar='RUN=SCRIPT',
                        help="a generator that adds segments to a testbench run in the tree's tests/cases")
    args = parser.parse_args()

    top = os.path.basename(args.derivative.rstrip('/'))
    top = f'{TOP}_{top}'
    parent = os.path.dirname(os.path.abspath(args.tree))
    os.makedirs(parent, exist_ok=True)
    stage = tempfile.mkdtemp(prefix='c128-', dir=parent)
    try:
        for name in tracked(args.base, BASE_PATHS):
            copy_path(os.path.join(args.base, name), os.path.join(stage, name))
        for name in PATCHED_PATHS:
            source = os.path.join(args.patched, name)
            if not os.path.exists(source):
                sys.exit(f'c128 tree: {source} is missing')
            copy_path(source, os.path.join(stage, name))

        patches = apply_patches(stage, os.path.join(args.derivative, 'patches'))
        replaced, added = [], []
        for folder in OVERLAYS:
            source = os.path.join(args.derivative, folder)
            if os.path.isdir(source):
                overlay(stage, source, folder, replaced, added)
        if os.path.isdir(os.path.join(args.base, TOOL_OVERLAY)):
            overlay(stage, os.path.join(args.base, TOOL_OVERLAY), 'tools', replaced, added)
        shutil.rmtree(os.path.join(stage, TOOL_OVERLAY), ignore_errors=True)
        renamed = rename(stage, TOP_NAMED, TOP_PATTERN, top)
        scripts = [os.path.relpath(os.path.join(root, name), stage) for folder in MACRO_FOLDERS
                   for root, _, names in os.walk(os.path.join(stage, folder)) for name in names
                   if os.path.splitext(name)[1] in ('.tcl', '.py', '.mk', '.sh', '.yaml', '.sv')]
        for old, new in MACROS.items():
            renamed += rename(stage, scripts, old, new)

        # design file: the derivative's top, its new sources and the 512-word memories
        design_path = os.path.join(stage, 'design.json')
        design = json.load(open(design_path))
        design['top'] = top
        files = [name for name in design['files'] if name != f'rtl/{TOP}.sv']
        files += [name for name in added if name.startswith('rtl/') and name.endswith('.sv') and name not in files
                  and name != f'rtl/{top}.sv']
        design['files'] = files + [f'rtl/{top}.sv']
        for name in design['files']:
            if not os.path.exists(os.path.join(stage, name)):
                sys.exit(f'c128 tree: {name} is missing')
        design['macros'] = [MACROS.get(name, name) for name in design['macros']]
        design['bench']['plusargs'] = [re.sub(r'\+cases=\S*tests/cases', '+cases=tests/cases', plusarg)
                                       for plusarg in design['bench']['plusargs']]
        os.remove(os.path.join(stage, 'rtl', f'{TOP}.sv')) if os.path.exists(
            os.path.join(stage, 'rtl', f'{TOP}.sv')) else None

        json.dump(design, open(design_path, 'w'), indent=2)

        generate_cases(stage, args.tree, os.path.join(parent, 'cache'))
        fold_runs(stage, args.fold, 'c128 tree')

        os.makedirs(args.tree, exist_ok=True)
        subprocess.run(['rsync', '-rlpc', '--delete', '--exclude', '/build', f'{stage}/', f'{args.tree}/'], check=True)
    finally:
        shutil.rmtree(stage)

    link = os.path.join(args.tree, 'build')
    if not os.path.islink(link):
        os.makedirs(os.path.join(parent, 'build'), exist_ok=True)
        os.symlink('../build', link)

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

    print(f'c128 tree: {args.tree}, top {top}, {len(patches)} patches, {len(replaced)} files replaced, '
          f'{len(added)} added, {len(set(renamed))} renamed')
    for name in patches:
        print(f'  patch {name}')
    for name in replaced + added:
        print(f'  {name}')


if __name__ == '__main__':
    main()
