#!/usr/bin/env python3
"""Write short wire ends of a routed DEF so that KLayout streams the metal that the DEF holds.

In a DEF route every point ends a segment, and each segment reaches past its end points by half
the wire width unless the point gives its own extension. The detailed router sometimes ends a
path with a stub a few nanometres long, in line with the segment before it and with an
extension of 0, for example on M2:

    VIA23 ( 46740 * ) ( 46737 * 0 ) ;

The segment that ends at 46740 reaches on to 46731, past the stub. OpenDB, and the sign-off
command's comparison of the database with the GDS, take that metal; KLayout's DEF reader makes
one path of the run, with the extensions of its two ends only, and so leaves the 6 nm between
46737 and 46731 out of the GDS (final 39: 26 such ends on M2, 'gds/wires' in the LVS check).

Each such end is written here as the point where the metal ends, with an extension of 0:

    VIA23 ( 46740 * ) ( 46731 * 0 ) ;

which holds the same metal under the DEF's rules and under KLayout's. Only a stub that ends its
path is rewritten; a stub that a via or another segment follows stops the script, as does any
token that it does not know in a path that holds a stub.

usage: def_wire_ends.py TECH_LEF DEF      (rewrites DEF in place, prints each end it changed)
"""
import os
import re
import sys


def read_tech(lef_path, units):
    """Default width of each routing layer (microns) and the metal rectangles of each via, by
    layer (DEF units), from the technology LEF."""
    widths = {}
    vias = {}
    block = None  # ('LAYER' or 'VIA', name)
    routing = False
    via_layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if block is None and words[0] in ('LAYER', 'VIA') and len(words) >= 2:
                if words[0] == 'LAYER' and len(words) != 2:
                    continue  # a property definition, not a layer
                block = (words[0], words[1])
                routing = False
                if words[0] == 'VIA':
                    vias[words[1]] = {}
            elif block is not None and words[0] == 'END' and len(words) >= 2 and words[1] == block[1]:
                block = None
            elif block is not None and block[0] == 'LAYER':
                if words[0] == 'TYPE':
                    routing = words[1].rstrip(';') == 'ROUTING'
                elif routing and words[0] == 'WIDTH' and block[1] not in widths:
                    widths[block[1]] = float(words[1])
            elif block is not None and block[0] == 'VIA':
                if words[0] == 'LAYER':
                    via_layer = words[1].rstrip(';')
                elif words[0] == 'RECT':
                    box = [int(round(float(value) * units)) for value in words[1:5]]
                    vias[block[1]].setdefault(via_layer, []).append(box)
    if not widths:
        raise SystemExit(f'def_wire_ends: no routing layer widths in {lef_path}')
    return widths, vias


def def_vias(text):
    """Metal rectangles of each via of the DEF's VIAS section, by layer."""
    vias = {}
    section = re.search(r'^VIAS\s+\d+\s*;\s*$(.*?)^END VIAS\s*$', text, re.M | re.S)
    if not section:
        return vias
    for statement in re.finditer(r'-\s+(\S+)(.*?);', section.group(1), re.S):
        rects = re.findall(r'RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                           statement.group(2))
        vias[statement.group(1)] = {}
        for layer, *box in rects:
            vias[statement.group(1)].setdefault(layer, []).append([int(value) for value in box])
    return vias


TOKEN = re.compile(r'\(|\)|;|[^\s();]+')


def via_layers(name):
    """The two metal layers of a via named VIAxy or VIAxy_..., as in the kit and the router."""
    match = re.match(r'VIA(\d)(\d)(?:_|$)', name)
    if not match:
        return None
    return f'M{match.group(1)}', f'M{match.group(2)}'


def rewrite_net(text, half_width, units, name, changes):
    """Returns the net's statement with its short in-line wire ends rewritten."""
    tokens = list(TOKEN.finditer(text))
    edits = []  # (start, end, replacement) in text positions
    i = 0
    layer = None
    points = []  # points of the current path: (x, y, ext or None, token index of '(' , ')' index)
    in_route = False

    def close_path():
        points.clear()

    while i < len(tokens):
        word = tokens[i].group(0)
        if word in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
            in_route = True
            close_path()
            layer = tokens[i + 1].group(0)
            i += 2
            continue
        if word == 'NEW' and in_route:
            close_path()
            layer = tokens[i + 1].group(0)
            i += 2
            continue
        if word == '+':
            if i + 1 < len(tokens) and tokens[i + 1].group(0) not in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                in_route = False
                close_path()
            i += 1
            continue
        if not in_route:
            i += 1
            continue
        if word == '(':
            close = i + 1
            values = []
            while tokens[close].group(0) != ')':
                values.append(tokens[close].group(0))
                close += 1
            if len(values) not in (2, 3):
                raise SystemExit(f'def_wire_ends: {name}: point with {len(values)} values')
            previous = points[-1] if points else None
            x = previous[0] if values[0] == '*' else int(values[0])
            y = previous[1] if values[1] == '*' else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            points.append((x, y, ext, i, close, layer))
            i = close + 1
            # A stub: a point with its own extension, after two points of one line on one layer.
            if ext is not None and len(points) >= 3:
                check_stub(points, tokens, close + 1, half_width, units, name, edits, changes)
            continue
        if word == ';':
            in_route = False
            close_path()
            i += 1
            continue
        if word == 'RECT' or word == 'VIRTUAL':
            # a patch at the last point: skip its box
            i += 1
            if tokens[i].group(0) == '(':
                while tokens[i].group(0) != ')':
                    i += 1
            i += 1
            continue
        pair = via_layers(word)
        if pair is not None:
            if layer not in pair:
                raise SystemExit(f'def_wire_ends: {name}: via {word} on layer {layer}')
            layer = pair[1] if layer == pair[0] else pair[0]
            # the via stands at the last point, where the path goes on in the other layer
            if points:
                x, y = points[-1][0], points[-1][1]
                points.clear()
                points.append((x, y, None, None, None, layer))
            i += 1
            continue
        if word in ('MASK', 'STYLE', 'TAPERRULE'):
            i += 2
            continue
        if word == 'TAPER':
            i += 1
            continue
        i += 1  # anything else outside a point (a name between statements) is left as it is
    out = text
    for start, end, replacement in sorted(edits, reverse=True):
        out = out[:start] + replacement + out[end:]
    return out


def check_stub(points, tokens, after, half_width, units, name, edits, changes):
    (ox, oy, _, _, _, olayer), (px, py, pext, _, _, player), (qx, qy, qext, qopen, qclose, qlayer) = points[-3:]
    if not (olayer == player == qlayer):
        return
    if ox == px == qx:
        axis = 1
    elif oy == py == qy:
        axis = 0
    else:
        return
    o, p, q = (ox, px, qx) if axis == 0 else (oy, py, qy)
    if p == o or q == p or (p - o > 0) != (q - p > 0):
        return
    direction = 1 if q > p else -1
    reach_p = pext if pext is not None else int(round(half_width[qlayer] / 2 * units))
    reach_q = abs(q - p) + qext
    if reach_q >= reach_p:
        return
    end = p + direction * reach_p
    following = tokens[after].group(0) if after < len(tokens) else ';'
    if following not in (';', 'NEW', '+'):
        # A via at the stub's end: its own metal on the stub's layer may reach past the metal of
        # the segment before it, and KLayout streams the via's metal in full.
        rects = VIAS.get(following, {}).get(qlayer)
        if not rects:
            raise SystemExit(f'def_wire_ends: {name}: a short end at ({qx} {qy}) on {qlayer} is followed by {following}')
        reach = max((box[2] if direction > 0 else -box[0]) if axis == 0 else (box[3] if direction > 0 else -box[1])
                    for box in rects)
        if q + direction * reach >= end if direction > 0 else q + direction * reach <= end:
            return
        raise SystemExit(f'def_wire_ends: {name}: a short end at ({qx} {qy}) on {qlayer}, then via {following}, '
                         f'leaves metal out')
    new_x, new_y = (end, qy) if axis == 0 else (qx, end)
    start = tokens[qopen].start()
    stop = tokens[qclose].end()
    x_text = '*' if axis == 1 else str(new_x)
    y_text = '*' if axis == 0 else str(new_y)
    edits.append((start, stop, f'( {x_text} {y_text} 0 )'))
    changes.append(f'{name}: {qlayer} ({qx} {qy} ext {qext}) after ({px} {py}) -> ({new_x} {new_y} ext 0)')


VIAS = {}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    path = sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    units_match = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text)
    if not units_match:
        raise SystemExit(f'def_wire_ends: no UNITS DISTANCE MICRONS in {path}')
    units = int(units_match.group(1))
    widths, lef_via_rects = read_tech(sys.argv[1], units)
    VIAS.update(lef_via_rects)
    VIAS.update(def_vias(text))
    nets = re.search(r'^NETS\s+\d+\s*;\s*$(.*?)^END NETS\s*$', text, re.M | re.S)
    if not nets:
        raise SystemExit(f'def_wire_ends: no NETS section in {path}')
    body = nets.group(1)
    changes = []
    pieces = []
    position = 0
    for statement in re.finditer(r'^\s*-\s+(\S+).*?;\s*$', body, re.M | re.S):
        pieces.append(body[position:statement.start()])
        pieces.append(rewrite_net(statement.group(0), widths, units, statement.group(1), changes))
        position = statement.end()
    pieces.append(body[position:])
    new_body = ''.join(pieces)
    for change in changes:
        print(f'def_wire_ends: {change}')
    print(f'def_wire_ends: {len(changes)} short wire ends rewritten in {path}')
    if changes:
        temporary = path + '.partial'
        with open(temporary, 'w') as handle:
            handle.write(text[:nets.start(1)] + new_body + text[nets.end(1):])
        os.replace(temporary, path)


if __name__ == '__main__':
    main()
