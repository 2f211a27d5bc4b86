#!/usr/bin/env python3
# ============================================================================
# liberty_bad_table.py : Liberty copy with one value changed or arc removed
# ============================================================================

import argparse
import re
import sys


def block(text, head):
    """Start of the head and end of the group that opens with it."""
    depth = 0
    for position in range(head.end() - 1, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return head.start(), position + 1
    sys.exit(f'liberty_bad_table: group at offset {head.start()} never closes')


def only_group(text, start, end, pattern, what):
    found = [block(text, match) for match in re.compile(pattern).finditer(text, start, end)
             if match.start() >= start]
    found = [(first, last) for first, last in found if last <= end]
    if len(found) != 1:
        sys.exit(f'liberty_bad_table: {len(found)} groups for {what}, one expected')
    return found[0]


def main():
    parser = argparse.ArgumentParser(description='Write a Liberty copy with one planted fault.')
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--pin', required=True)
    parser.add_argument('--related', required=True)
    parser.add_argument('--table', default='cell_rise')
    parser.add_argument('--row', type=int, default=3)
    parser.add_argument('--column', type=int, default=3)
    parser.add_argument('--scale', type=float, default=1.05)
    parser.add_argument('--remove', action='store_true', help='drop the arc instead')
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()

    cell = only_group(text, 0, len(text), rf'\n\s*cell\s*\(\s*"?{re.escape(options.cell)}"?\s*\)\s*\{{',
                      options.cell)
    pin = only_group(text, *cell, rf'\n\s*pin\s*\(\s*"?{re.escape(options.pin)}"?\s*\)\s*\{{',
                     f'{options.cell}/{options.pin}')
    arcs = [block(text, match) for match in re.compile(r'\n\s*timing\s*\(\s*\)\s*\{').finditer(text, *pin)]
    related = re.compile(rf'related_pin\s*:\s*"?{re.escape(options.related)}"?\s*;')
    arcs = [(first, last) for first, last in arcs
            if related.search(text, first, last) and last <= pin[1]]
    if len(arcs) != 1:
        sys.exit(f'liberty_bad_table: {len(arcs)} arcs from {options.related} at '
                 f'{options.cell}/{options.pin}, one expected')
    arc = arcs[0]

    if options.remove:
        text = text[:arc[0]] + text[arc[1]:]
        change = f'removed the arc from {options.related}'
    else:
        table = only_group(text, *arc, rf'\n\s*{re.escape(options.table)}\s*\([^)]*\)\s*\{{',
                           f'{options.table} of the arc')
        values_head = re.compile(r'\bvalues\s*\(').search(text, *table)
        if values_head is None:
            sys.exit(f'liberty_bad_table: {options.table} of the arc has no values')
        rows = list(re.compile(r'"([^"]*)"').finditer(text, values_head.end(), table[1]))
        rows = [row for row in rows if row.end() <= table[1]]
        if options.row >= len(rows):
            sys.exit(f'liberty_bad_table: {options.table} has {len(rows)} rows')
        row = rows[options.row]
        values = [field.strip() for field in row.group(1).split(',')]
        if options.column >= len(values):
            sys.exit(f'liberty_bad_table: row {options.row} has {len(values)} values')
        old = float(values[options.column])
        values[options.column] = f'{old * options.scale:.6g}'
        text = text[:row.start(1)] + ', '.join(values) + text[row.end(1):]
        change = f'{options.table} [{options.row}][{options.column}] {old:g} -> {values[options.column]}'

    with open(options.target, 'w') as handle:
        handle.write(text)
    print(f'liberty_bad_table: {options.target}: {options.cell}/{options.pin}: {change}')


if __name__ == '__main__':
    main()
