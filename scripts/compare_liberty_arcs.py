#!/usr/bin/env python3
"""Compare the pins and timing arcs of one cell in two Liberty views."""

import argparse
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith('/*') or token == '\\\n':
            continue
        yield token


def parse(text):
    """Nested groups as (name, arguments, attributes, children)."""
    stream = list(tokens(text))
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while stream[position] != ')':
            if stream[position] != ',':
                values.append(stream[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(name, args):
        nonlocal position
        attributes, children = [], []
        position += 1
        while True:
            if position >= len(stream):
                raise LibertyError(f'group {name}({",".join(args)}) is not closed')
            token = stream[position]
            if token == '}':
                position += 1
                return (name, args, attributes, children)
            position += 1
            if stream[position] == ':':
                position += 1
                value = []
                while stream[position] != ';':
                    value.append(stream[position].strip('"'))
                    position += 1
                position += 1
                attributes.append((token, ' '.join(value)))
            elif stream[position] == '(':
                values = arguments()
                if stream[position] == '{':
                    children.append(group(token, values))
                elif stream[position] == ';':
                    position += 1
                    attributes.append((token, '(' + ' '.join(values) + ')'))
                else:
                    raise LibertyError(f'unexpected {stream[position]!r} after {token}(...)')
            else:
                raise LibertyError(f'unexpected {stream[position]!r} after {token}')

    if len(stream) < 2 or stream[1] != '(':
        raise LibertyError('no library group')
    position = 1
    args = arguments()
    if stream[position] != '{':
        raise LibertyError('no library group')
    return group(stream[0], args)


def flatten(group, path, items):
    """Every attribute below a group, keyed by its path of groups."""
    name, args, attributes, children = group
    for key, value in attributes:
        items[path + (key,)] = value
    timings = {}
    for child in children:
        child_name, child_args = child[0], child[1]
        if child_name == 'timing':
            labels = dict(child[2])
            label = ','.join(f'{key}={labels[key]}' for key in
                             ('related_pin', 'timing_type', 'timing_sense', 'sdf_cond') if key in labels)
            timings[label] = timings.get(label, 0) + 1
            label = f'timing[{label}]#{timings[label]}'
        else:
            label = f'{child_name}({",".join(child_args)})'
        flatten(child, path + (label,), items)
    return items


def cell_items(path, cell):
    with open(path) as view:
        library = parse(view.read())
    cells = [child for child in library[3] if child[0] == 'cell' and child[1] == [cell]]
    if len(cells) != 1:
        raise LibertyError(f'{path}: {len(cells)} cells named {cell}')
    return flatten(cells[0], (), {})


def arc_of(key):
    """The pin and timing group that an attribute belongs to."""
    parts = [part for part in key if part.startswith(('pin(', 'bus(', 'timing['))]
    return '/'.join(parts) or '/'.join(key[:-1]) or 'cell'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('other')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--list', type=int, default=20, help='differing arcs to print')
    arguments = parser.parse_args()

    try:
        reference = cell_items(arguments.reference, arguments.cell)
        other = cell_items(arguments.other, arguments.cell)
    except (OSError, LibertyError) as error:
        print(f'ARC COMPARE FAIL: {error}')
        return 1
    except IndexError:
        print('ARC COMPARE FAIL: a view ends inside a group or statement')
        return 1

    arcs = {arc_of(key) for key in reference} | {arc_of(key) for key in other}
    timing_arcs = {arc for arc in arcs if 'timing[' in arc}
    if not timing_arcs:
        print(f'ARC COMPARE FAIL: no timing arcs in cell {arguments.cell}')
        return 1

    differ = {}
    for key in sorted(set(reference) | set(other)):
        if reference.get(key) != other.get(key):
            differ.setdefault(arc_of(key), []).append(key[-1])
    print(f'{len(timing_arcs)} timing arcs and {len(arcs) - len(timing_arcs)} pin groups compared, '
          f'{len(reference)} and {len(other)} attributes')
    for arc in sorted(differ)[:arguments.list]:
        print(f'differs: {arc}: {", ".join(sorted(set(differ[arc])))}')
    if differ:
        print(f'ARC COMPARE FAIL: {len(differ)} arcs or pins differ')
        return 1
    print('ARC COMPARE PASS: every pin and arc is the same')
    return 0


if __name__ == '__main__':
    sys.exit(main())
