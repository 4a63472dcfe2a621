#!/usr/bin/env python3
"""Compare a partition's abstract and macro places with those of a reference partition."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class ParseError(Exception):
    pass


# LEF

BLOCKS = ('MACRO', 'PIN', 'END', 'PORT', 'OBS', 'UNITS')


def lef_statements(path):
    """Yield (line number, tokens) for each statement. Blocks open and close
    on lines of their own, without a ';'."""
    pending, start = [], None
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            text = line.split('#', 1)[0].strip()
            if not text:
                continue
            if not pending and ';' not in text and text.split()[0] in BLOCKS:
                yield line_number, text.split()
                continue
            for part in re.split(r'(;)', text):
                if part == ';':
                    yield start, pending + [';']
                    pending, start = [], None
                elif part.strip():
                    start = line_number if start is None else start
                    pending += part.split()
    if pending:
        raise ParseError(f'{path}:{start}: statement not closed: {" ".join(pending)}')


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise ParseError(f'{where}: not a number: {text}')


def read_geometry(statements, path):
    """Shapes of a PORT or OBS block: a sorted list of (layer, kind, coordinates)."""
    shapes = []
    layer = None
    for line, tokens in statements:
        where = f'{path}:{line}'
        if tokens == ['END']:
            return sorted(shapes)
        keyword = tokens[0]
        if keyword == 'LAYER':
            layer = ' '.join(tokens[1:-1])
        elif keyword in ('RECT', 'POLYGON'):
            values = tokens[1:-1]
            mask = ''
            if values and values[0] == 'MASK':
                mask, values = f' MASK {values[1]}', values[2:]
            if layer is None:
                raise ParseError(f'{where}: {keyword} before any LAYER')
            if (keyword == 'RECT' and len(values) != 4) or len(values) % 2:
                raise ParseError(f'{where}: {keyword} with {len(values)} values')
            coordinates = tuple(number(value, where) for value in values)
            shapes.append((layer, keyword + mask, coordinates))
        elif keyword in ('WIDTH', 'VIA', 'CLASS'):
            shapes.append((layer or '', ' '.join(tokens[:-1]), ()))
        else:
            raise ParseError(f'{where}: unparsed statement: {" ".join(tokens)}')
    raise ParseError(f'{path}: file ends inside a geometry block')


def read_lef(path):
    statements = iter(lef_statements(path))
    macros = {}
    for line, tokens in statements:
        where = f'{path}:{line}'
        keyword = tokens[0]
        if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE'):
            continue
        if tokens == ['UNITS']:
            for line, tokens in statements:
                if tokens[:2] == ['END', 'UNITS']:
                    break
                if tokens[:2] != ['DATABASE', 'MICRONS']:
                    raise ParseError(f'{path}:{line}: unparsed statement: {" ".join(tokens)}')
            continue
        if tokens[:2] == ['END', 'LIBRARY']:
            break
        if keyword == 'MACRO':
            macros[tokens[1]] = read_macro(statements, path, tokens[1])
            continue
        raise ParseError(f'{where}: unparsed statement: {" ".join(tokens)}')
    else:
        raise ParseError(f'{path}: no END LIBRARY')
    return macros


def read_macro(statements, path, name):
    macro = {'header': {}, 'pins': {}, 'obstructions': []}
    for line, tokens in statements:
        where = f'{path}:{line}'
        keyword = tokens[0]
        if tokens[:2] == ['END', name]:
            return macro
        if keyword in ('CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE', 'SOURCE', 'EEQ', 'PROPERTY'):
            macro['header'][keyword] = ' '.join(tokens[1:-1])
        elif keyword == 'PIN':
            macro['pins'][tokens[1]] = read_pin(statements, path, tokens[1])
        elif tokens == ['OBS']:
            macro['obstructions'] += read_geometry(statements, path)
        else:
            raise ParseError(f'{where}: unparsed statement: {" ".join(tokens)}')
    raise ParseError(f'{path}: file ends inside MACRO {name}')


def read_pin(statements, path, name):
    pin = {'attributes': [], 'shapes': []}
    for line, tokens in statements:
        keyword = tokens[0]
        if tokens[:2] == ['END', name]:
            pin['attributes'].sort()
            pin['shapes'].sort()
            return pin
        if keyword in ('DIRECTION', 'USE', 'SHAPE', 'TAPERRULE', 'MUSTJOIN', 'NETEXPR', 'PROPERTY') \
                or keyword.startswith('ANTENNA'):
            pin['attributes'].append(' '.join(tokens[:-1]))
        elif tokens == ['PORT']:
            pin['shapes'] += read_geometry(statements, path)
        else:
            raise ParseError(f'{path}:{line}: unparsed statement in PIN {name}: {" ".join(tokens)}')
    raise ParseError(f'{path}: file ends inside PIN {name}')


# DEF

COMPONENT = re.compile(r'^-\s+(\S+)\s+(\S+)(.*);$')


def read_def(path, masters):
    """Die area and the placements of the named masters' instances."""
    die = None
    placements = {}
    found = Counter()
    with open(path) as def_file:
        in_components = False
        entry = ''
        for line_number, line in enumerate(def_file, 1):
            text = line.strip()
            if not in_components:
                if text.startswith('DIEAREA'):
                    die = text.rstrip(' ;')
                elif text.startswith('COMPONENTS'):
                    in_components = True
                continue
            if text.startswith('END COMPONENTS'):
                break
            entry = f'{entry} {text}'.strip() if entry else text
            if not entry.endswith(';'):
                continue
            match = COMPONENT.match(entry)
            if not match:
                raise ParseError(f'{path}:{line_number}: unparsed component: {entry}')
            name, master, rest = match.groups()
            entry = ''
            if master not in masters:
                continue
            found[master] += 1
            placements[name] = (master, ' '.join(rest.split()))
        else:
            raise ParseError(f'{path}: no complete COMPONENTS section')
    if die is None:
        raise ParseError(f'{path}: no DIEAREA')
    return die, placements, found


# Comparison

def shape_text(shape):
    layer, kind, coordinates = shape
    return f'{layer} {kind} ({" ".join(f"{value:.3f}" for value in coordinates)})'


def compare_shapes(label, frozen, eco, names, problems):
    frozen_only = sorted((Counter(frozen) - Counter(eco)).elements())
    eco_only = sorted((Counter(eco) - Counter(frozen)).elements())
    if not frozen_only and not eco_only:
        return
    shown = 4
    frozen_text = '; '.join(shape_text(shape) for shape in frozen_only[:shown])
    eco_text = '; '.join(shape_text(shape) for shape in eco_only[:shown])
    more = max(len(frozen_only), len(eco_only)) - shown
    problems.append(f'{label}: {names[0]} has {frozen_text or "no other shape"}, '
                    f'{names[1]} has {eco_text or "no other shape"}' + (f', and {more} more' if more > 0 else ''))


def compare_lef(frozen, eco, name, names, problems):
    if name not in eco:
        problems.append(f'the {names[1]} abstract has no MACRO {name}')
        return
    frozen, eco = frozen[name], eco[name]
    for keyword in sorted(set(frozen['header']) | set(eco['header'])):
        before = frozen['header'].get(keyword, 'nothing')
        after = eco['header'].get(keyword, 'nothing')
        if before != after:
            problems.append(f'{keyword}: {names[0]} {before}, {names[1]} {after}')
    for pin in sorted(set(frozen['pins']) - set(eco['pins'])):
        problems.append(f'pin {pin} is missing from the {names[1]} abstract')
    for pin in sorted(set(eco['pins']) - set(frozen['pins'])):
        problems.append(f'pin {pin} is new in the {names[1]} abstract')
    for pin in sorted(set(frozen['pins']) & set(eco['pins'])):
        before, after = frozen['pins'][pin], eco['pins'][pin]
        if before['attributes'] != after['attributes']:
            problems.append(f'pin {pin}: {names[0]} {", ".join(before["attributes"])}, '
                            f'{names[1]} {", ".join(after["attributes"])}')
        compare_shapes(f'pin {pin}', before['shapes'], after['shapes'], names, problems)
    compare_shapes('obstructions', frozen['obstructions'], eco['obstructions'], names, problems)


def compare_def(frozen, eco, names, problems):
    frozen_die, frozen_macros, _ = frozen
    eco_die, eco_macros, _ = eco
    if frozen_die != eco_die:
        problems.append(f'die: {names[0]} {frozen_die}, {names[1]} {eco_die}')
    for name in sorted(set(frozen_macros) - set(eco_macros)):
        problems.append(f'memory {name} is missing from the {names[1]} layout')
    for name in sorted(set(eco_macros) - set(frozen_macros)):
        problems.append(f'memory {name} is new in the {names[1]} layout')
    for name in sorted(set(frozen_macros) & set(eco_macros)):
        if frozen_macros[name] != eco_macros[name]:
            problems.append(f'memory {name}: {names[0]} {" ".join(frozen_macros[name])}, '
                            f'{names[1]} {" ".join(eco_macros[name])}')


# Pins of the frozen abstract by interface, edge and layer

def pin_summary(macro):
    width, _, height = macro['header']['SIZE'].split()
    width, height = Decimal(width), Decimal(height)
    counts = Counter()
    for pin, shapes in macro['pins'].items():
        interface = re.match(r'[A-Za-z0-9]+', pin).group()
        layer, kind, coordinates = shapes['shapes'][0]
        xs, ys = coordinates[0::2], coordinates[1::2]
        if min(ys) == 0:
            edge = 'south'
        elif max(ys) == height:
            edge = 'north'
        elif min(xs) == 0:
            edge = 'west'
        elif max(xs) == width:
            edge = 'east'
        else:
            edge = 'inside'
        counts[(interface, edge, layer)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen-lef', required=True)
    parser.add_argument('--eco-lef', required=True)
    parser.add_argument('--frozen-def', required=True)
    parser.add_argument('--eco-def', required=True)
    parser.add_argument('--macro', default='port_correlator')
    parser.add_argument('--memories', default='fakeram_256x64,fakeregfile_128x64')
    parser.add_argument('--reference-name', default='frozen', help='name of the --frozen-* files in the messages')
    parser.add_argument('--subject-name', default='ECO', help='name of the --eco-* files in the messages')
    arguments = parser.parse_args()
    memories = set(arguments.memories.split(','))
    names = (arguments.reference_name, arguments.subject_name)

    try:
        frozen_lef = read_lef(arguments.frozen_lef)
        eco_lef = read_lef(arguments.eco_lef)
        frozen_def = read_def(arguments.frozen_def, memories)
        eco_def = read_def(arguments.eco_def, memories)
    except (OSError, ParseError) as error:
        print(f'ABSTRACT CHECK FAIL: {error}')
        return 1
    macro = frozen_lef.get(arguments.macro)
    if macro is None or 'SIZE' not in macro['header'] or any(not pin['shapes'] for pin in macro['pins'].values()):
        print(f'ABSTRACT CHECK FAIL: {arguments.frozen_lef} has no MACRO {arguments.macro} with a SIZE and pin shapes')
        return 1
    missing = sorted(memories - set(frozen_def[2]))
    if missing:
        print(f'ABSTRACT CHECK FAIL: the {names[0]} layout has no instance of {", ".join(missing)}')
        return 1

    problems = []
    compare_lef(frozen_lef, eco_lef, arguments.macro, names, problems)
    compare_def(frozen_def, eco_def, names, problems)

    for (interface, edge, layer), count in sorted(pin_summary(macro).items()):
        print(f'pins: {interface:8} {edge:6} {layer:4} {count}')
    for problem in problems:
        print(f'FAIL: {problem}')
    if problems:
        print(f'ABSTRACT CHECK FAIL: {len(problems)} difference{"s" if len(problems) > 1 else ""}')
        return 1
    size = macro['header']['SIZE'].replace(' BY ', ' x ')
    layers = len({shape[0] for shape in macro['obstructions']})
    print(f'ABSTRACT CHECK PASS: {len(macro["pins"])} pins, outline {size} um, obstructions on {layers} layers, '
          f'{len(frozen_def[1])} memories in place')
    return 0


if __name__ == '__main__':
    sys.exit(main())
