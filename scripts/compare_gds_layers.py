#!/usr/bin/env python3
"""Compare two GDS files layer by layer on their flattened top cells."""

import argparse
import re
import sys
import time

import klayout.db as db

PROPERTY_NAME = re.compile(r'<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>')


def layer_names(path):
    """Mask names of the kit's layer properties, by GDS layer number."""
    names = {}
    with open(path) as properties:
        for layer, _, name in PROPERTY_NAME.findall(properties.read()):
            names.setdefault(int(layer), name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f'{path}: {len(tops)} top cells, expected one')
    return layout, tops[0]


def flat_region(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), db.Texts()
    return db.Region(top.begin_shapes_rec(index)), db.Texts(top.begin_shapes_rec(index))


def text_set(texts, dbu):
    return {(text.string, round(text.x * dbu, 4), round(text.y * dbu, 4)) for text in texts.each()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('other')
    parser.add_argument('--layer-properties', required=True, help="the kit's KLayout .lyp, for the layers' names")
    parser.add_argument('--changeable', required=True,
                        help='regular expression of the layer names that may differ, such as ^(M[1-9]|V[1-9])$')
    arguments = parser.parse_args()
    start = time.time()

    names = layer_names(arguments.layer_properties)
    changeable = re.compile(arguments.changeable)
    may_change = {layer for layer, name in names.items() if changeable.search(name)}
    if not may_change:
        print(f'LAYER COMPARE FAIL: no layer of {arguments.layer_properties} matches {arguments.changeable}')
        return 1

    reference, reference_top = read(arguments.reference)
    other, other_top = read(arguments.other)
    if abs(reference.dbu - other.dbu) > 1e-12:
        print(f'LAYER COMPARE FAIL: database units differ ({reference.dbu} and {other.dbu} um)')
        return 1
    dbu = reference.dbu
    keys = sorted({(info.layer, info.datatype) for layout in (reference, other)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # Layers that are not a metal or via of the kit, such as the region
    # layer that the DEF reader numbers itself, count as base layers.
    print(f'{arguments.reference} ({reference_top.name}) against {arguments.other} ({other_top.name})')
    print(f'layers that may differ: {", ".join(f"{layer} {names[layer]}" for layer in sorted(may_change))}')
    print(f'{"layer":>8} {"name":<10} {"class":<6} {"shapes":>9} {"shapes":>9} {"xor um2":>12} {"xor":>7} {"texts":>6}')
    differing = []
    for key in keys:
        reference_region, reference_texts = flat_region(reference, reference_top, key)
        other_region, other_texts = flat_region(other, other_top, key)
        reference_region.merged_semantics = True
        other_region.merged_semantics = True
        xor = reference_region ^ other_region
        area = xor.area() * dbu * dbu
        polygons = xor.count()
        texts = len(text_set(reference_texts, dbu) ^ text_set(other_texts, dbu))
        kind = 'metal' if key[0] in may_change else 'base'
        name = names.get(key[0], '-')
        print(f'{key[0]:>5}/{key[1]:<2} {name:<10} {kind:<6} {reference_region.count():>9} {other_region.count():>9} '
              f'{area:>12.4f} {polygons:>7} {texts:>6}')
        # A cell put in place of fill of the same outline leaves a merged
        # well or fin unchanged, so a changed count of shapes differs too.
        counts = other_region.count() - reference_region.count()
        if polygons or texts or counts:
            differing.append((key, name, kind, area, polygons, texts, counts))

    for key, name, kind, area, polygons, texts, counts in differing:
        print(f'differs: {key[0]}/{key[1]} {name} ({kind}): {area:.4f} um2 in {polygons} shapes, '
              f'{texts} texts, {counts:+d} shapes in all')
    base = [entry for entry in differing if entry[2] == 'base']
    print(f'{len(keys)} layers compared in {time.time() - start:.0f} s, {len(differing)} differ, {len(base)} of them base layers')
    if base:
        print('LAYER COMPARE FAIL: base layers differ: ' + ', '.join(f'{key[0]}/{key[1]} {name}' for key, name, *_ in base))
        return 1
    print('LAYER COMPARE PASS: every base layer is the same')
    return 0


if __name__ == '__main__':
    sys.exit(main())
