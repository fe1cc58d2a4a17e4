#!/usr/bin/env python3
"""Put the timing groups of each pin of a Liberty file in one fixed order.

OpenSTA's write_timing_model writes the timing() groups of a pin that is constrained against
two clocks (scan_en of puv_top against core_clk and reg_clk) in an order that changes from one
session to the next, while the groups themselves are the same. Liberty gives the order of the
groups within a pin no meaning, but a file compared line by line, or group by group, then
differs between two builds of the same layout. This rewrites, inside each pin() or bus()
group, the timing() groups in the order of their related_pin, timing_type, timing_sense and
text, and leaves every other line where it was. It fails (exit 1) unless the groups after it
are the same as before, and on a file whose braces do not balance.

    python3 scripts/handoff/lib_order.py IN.lib OUT.lib
"""
import re
import sys
from collections import Counter


def block_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count('{') - lines[index].count('}')
        if depth == 0:
            return index
    raise ValueError(f'group opened on line {start + 1} is not closed')


def sort_key(group):
    text = ''.join(group)
    fields = []
    for name in ('related_pin', 'timing_type', 'timing_sense'):
        match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
        fields.append(match.group(1) if match else '')
    return (*fields, text)


def items(lines):
    """Split lines into direct items: a line of its own, or a whole group."""
    found = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.count('{') > line.count('}'):
            end = block_end(lines, index)
            found.append(lines[index:end + 1])
            index = end + 1
        else:
            found.append([line])
            index += 1
    return found


def order(lines):
    out = []
    for item in items(lines):
        if len(item) == 1:
            out.extend(item)
            continue
        header, body, closing = item[0], item[1:-1], item[-1]
        out.append(header)
        if re.match(r'\s*(pin|bus)\s*\(', header):
            children = items(body)
            timing = [child for child in children
                      if len(child) > 1 and re.match(r'\s*timing\s*\(', child[0])]
            placed = False
            for child in children:
                if child in timing and len(child) > 1 and re.match(r'\s*timing\s*\(', child[0]):
                    if not placed:
                        for group in sorted(timing, key=sort_key):
                            out.extend(group)
                        placed = True
                elif len(child) > 1:
                    out.extend(order(child))
                else:
                    out.extend(child)
        else:
            out.extend(order(body))
        out.append(closing)
    return out


def timing_multiset(lines):
    found = Counter()
    index = 0
    while index < len(lines):
        if re.match(r'\s*timing\s*\(', lines[index]) and '{' in lines[index]:
            end = block_end(lines, index)
            found[''.join(lines[index:end + 1])] += 1
            index = end + 1
        else:
            index += 1
    return found


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip())
        return 2
    with open(argv[0]) as stream:
        lines = stream.readlines()
    try:
        if sum(l.count('{') for l in lines) != sum(l.count('}') for l in lines):
            raise ValueError('the braces of the file do not balance')
        result = order(lines)
    except ValueError as err:
        print(f'lib_order: {argv[0]}: {err}')
        return 1
    if timing_multiset(result) != timing_multiset(lines) or sorted(result) != sorted(lines):
        print(f'lib_order: {argv[0]}: the timing groups changed in the rewrite')
        return 1
    with open(argv[1], 'w') as stream:
        stream.writelines(result)
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
