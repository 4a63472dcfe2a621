#!/usr/bin/env python3
"""Write the hand-off's manifest from the plan that make gives."""

import argparse
import hashlib
import json
import os
import subprocess
import sys

CURRENT = {'0': 'yes', '1': 'no'}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(['git', *arguments], check=True, capture_output=True, text=True).stdout


def read_plan(path):
    files, folders = {}, {}
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            line = line.strip(' \n')
            if not line:
                continue
            fields = line.split('\t')
            if len(fields) != 3 or not all(fields):
                raise SystemExit(f'{path}:{number}: not a row of file, source and origin: {line!r}')
            target, source, origin = fields
            if target.endswith('/'):
                folders[target.rstrip('/')] = origin
            else:
                files[target] = (source, origin)
    return files, folders


def flat_verdict(folder):
    rows = []
    with open(os.path.join(folder, 'summary.txt')) as summary:
        for line in summary:
            if line.split()[-1:] in (['pass'], ['fail']):
                rows.append(line.split())
    passed = sum(row[-1] == 'pass' for row in rows)
    failed = ', '.join(f'{row[0]} {row[1]}' for row in rows if row[-1] == 'fail')
    return f'{passed} of {len(rows)} sessions pass' + (f', {failed} fail' if failed else '')


def layer_line(path):
    """The verdict of the metal-only partition's layer comparison."""
    with open(path) as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if line.startswith('LAYER COMPARE ')]
    if not verdicts:
        raise SystemExit(f'{path}: no verdict of the layer comparison')
    differ = [' '.join(line.split()[1:3]) for line in lines if line.startswith('differs: ')]
    return f'{verdicts[-1]}; layers that differ: {", ".join(differ) if differ else "none"}'


def signoff_line(path, sources, made_from):
    """The verdict of a sign-off report and whether it judged the files held or read here."""
    if not os.path.isfile(path):
        return f'{path}: no report'
    with open(path) as data:
        report = json.load(data)
    inputs = report.get('inputs', {})
    held = {source: digest for source, digest in sources.items() if source in inputs}
    differ = sorted(source for source, digest in held.items() if inputs[source] != digest)
    read = sorted(source for source in made_from if source in inputs and source not in held)
    text = f'{report.get("name", path)}: {report.get("verdict", "no verdict")} in {path}; '
    if not held and not read:
        return text + 'none of its inputs is held here'
    if held:
        text += f'{len(held) - len(differ)} of {len(held)} of its inputs held here are the same files'
        text += f', these differ: {", ".join(differ)}' if differ else ''
    else:
        text += 'none of its inputs is held here'
    for source in read:
        same = inputs[source] == made_from[source]
        text += f'; {source}, which this hand-off was made from, {"is the same file" if same else "differs"}'
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--handoff', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--current')
    parser.add_argument('--level', action='append', default=[])
    parser.add_argument('--signoff', action='append', default=[])
    parser.add_argument('--note', action='append', default=[])
    parser.add_argument('--layer-compare')
    parser.add_argument('--made-from', action='append', default=[])
    arguments = parser.parse_args()
    handoff = arguments.handoff.rstrip('/')

    files, folders = read_plan(arguments.plan)
    current = {}
    if arguments.current:
        with open(arguments.current) as table:
            for line in table:
                source, status = line.split()
                current[source] = CURRENT.get(status, 'unknown')

    # What the plan names
    missing = [target for target in files if not os.path.isfile(target)]
    missing += [folder + '/' for folder in folders if not os.path.isdir(folder) or not os.listdir(folder)]
    missing += [path for path in arguments.made_from if not os.path.isfile(path)]
    if missing:
        for target in missing:
            print(f'hand-off: {target} is missing')
        return 1
    rows = dict(files)
    for folder, origin in folders.items():
        for root, _, names in os.walk(folder):
            for name in names:
                rows[os.path.join(root, name)] = ('-', origin)

    # Anything else in the level folders is left from an earlier hand-off
    for entry in sorted(arguments.level):
        level = os.path.join(handoff, entry)
        if not os.path.isdir(level):
            continue
        removed = 0
        for root, _, names in os.walk(level, topdown=False):
            for name in names:
                path = os.path.join(root, name)
                if path not in rows:
                    os.remove(path)
                    removed += 1
            if not os.listdir(root):
                os.rmdir(root)
        if removed:
            print(f'hand-off: removed {removed} files from {level}, which this hand-off does not hold')

    commit = git('rev-parse', 'HEAD').strip()
    changed = [line for line in git('status', '--porcelain').splitlines() if line.strip()]
    tree = 'clean' if not changed else f'not clean, {len(changed)} paths differ from the commit'

    header = [
        f'commit\t{commit}',
        f'tree\t{tree}',
        'sources\t' + ('taken as built; the column current says whether make had them up to date'
                       if arguments.current else 'brought up to date by make before they were copied'),
    ]
    header += [f'note\t{note}' for note in arguments.note]
    for folder in sorted(folders):
        header.append(f'flat timing\t{os.path.relpath(folder, handoff)}: {flat_verdict(folder)}')
    if arguments.layer_compare:
        header.append(f'metal layers\t{layer_line(arguments.layer_compare)}')

    # Files that products here were made from, kept in the build
    stale = []
    made_from = {}
    for path in arguments.made_from:
        made_from[path] = sha256(path)
        line = f'made from\t{path}, sha256 {made_from[path]}, not held here'
        if arguments.current:
            state = current.get(path, 'unknown')
            line += f', current {state}'
            if state != 'yes':
                stale.append(path)
        header.append(line)

    lines = ['file\tbytes\tsha256\torigin\tsource\tcurrent']
    total = 0
    digests = {}
    for path in sorted(rows):
        source, origin = rows[path]
        size = os.path.getsize(path)
        total += size
        digest = sha256(path)
        if source != '-':
            digests[source] = digest
        state = current.get(source, '-') if arguments.current else '-'
        if state not in ('yes', '-'):
            stale.append(source)
        lines.append('\t'.join([os.path.relpath(path, handoff), str(size), digest, origin, source, state]))
    header += [f'signoff\t{signoff_line(path, digests, made_from)}' for path in arguments.signoff]

    with open(os.path.join(handoff, 'MANIFEST.tsv'), 'w') as manifest:
        for line in header:
            manifest.write(f'# {line}\n')
        manifest.write('\n'.join(lines) + '\n')

    for line in header:
        print(f'hand-off: {line}')
    for source in sorted(set(stale)):
        print(f'hand-off: {source} was taken as built, but make would rebuild it')
    print(f'hand-off: {len(rows)} files, {total / 1e6:.1f} MB, listed in {handoff}/MANIFEST.tsv')
    return 0


if __name__ == '__main__':
    sys.exit(main())
