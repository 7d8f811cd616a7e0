#!/usr/bin/env python3
# =============================================================================
# eco_netlist.py
# Structural netlist to a Tcl list for an ECO
# =============================================================================
"""Write the cells, nets and port bits of one synthesized module as Tcl.

The output sets three variables: eco_ports (port bit, direction), eco_cells
(name, master, list of pin and net) and eco_assigns (net, net), with bus
bits written as name[index] and escapes dropped.
"""

import argparse
import re
import sys


def bits(text, widths):
    """Expand a connection expression into single bits, most significant first."""
    text = text.strip()
    if text.startswith('{'):
        out = []
        for part in split_top(text[1:-1]):
            out.extend(bits(part, widths))
        return out
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F_]+)", text)
    if match:
        size = int(match.group(1))
        value = int(match.group(3).replace('_', ''), 2 if match.group(2) == 'b' else 16)
        return ["1'b%d" % ((value >> i) & 1) for i in reversed(range(size))]
    match = re.fullmatch(r'(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]', text)
    if match:
        name, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, i) for i in range(high, low + step, step)]
    match = re.fullmatch(r'(\\\S+|[A-Za-z_][\w$]*)\s*\[(\d+)\]', text)
    if match:
        return ['%s[%s]' % (clean(match.group(1)), match.group(2))]
    name = clean(text)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, i) for i in range(high, low + step, step)]
    return [name]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def split_top(text):
    parts, depth, current = [], 0, ''
    for char in text:
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
            continue
        depth += char in '{('
        depth -= char in '})'
        current += char
    if current.strip():
        parts.append(current)
    return parts


def tcl(word):
    return '{' + word + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    start = re.search(r'\bmodule\s+%s\b' % re.escape(args.top), text)
    if not start:
        sys.exit('eco_netlist: no module %s' % args.top)
    body = text[start.end():text.index('endmodule', start.end())]
    body = body[body.index(';') + 1:]

    widths, ports = {}, []
    statements = [s.strip() for s in body.split(';') if s.strip()]
    cells, assigns = [], []
    for statement in statements:
        match = re.match(r'(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$', statement, re.S)
        if match:
            kind = match.group(1)
            for name in match.group(5).split(','):
                name = clean(name)
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if kind in ('input', 'output'):
                    for bit in bits(name, widths):
                        ports.append((bit, kind))
            continue
        match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, re.S)
        if match:
            left, right = bits(match.group(1), widths), bits(match.group(2), widths)
            if len(left) != len(right):
                sys.exit('eco_netlist: assign of unequal widths: %s' % statement)
            assigns.extend(zip(left, right))
            continue
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            sys.exit('eco_netlist: unread statement: %s' % statement[:80])
        pins = []
        for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3)):
            connected = bits(net, widths) if net.strip() else []
            if len(connected) > 1:
                sys.exit('eco_netlist: bus on a cell pin: %s' % statement[:80])
            if connected:
                pins.append((pin, connected[0]))
        cells.append((clean(match.group(2)), match.group(1), pins))

    print('set eco_ports {')
    for bit, kind in ports:
        print('  {%s %s}' % (tcl(bit), kind))
    print('}')
    print('set eco_cells {')
    for name, master, pins in cells:
        print('  {%s %s {%s}}' % (tcl(name), master, ' '.join('%s %s' % (p, tcl(n)) for p, n in pins)))
    print('}')
    print('set eco_assigns {')
    for left, right in assigns:
        print('  {%s %s}' % (tcl(left), tcl(right)))
    print('}')


if __name__ == '__main__':
    main()
