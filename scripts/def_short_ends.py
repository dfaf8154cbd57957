#!/usr/bin/env python3
"""Write each routed wire's short end segment of a DEF as a path of its own.

The router can end a wire with a segment shorter than the wire's width and an explicit extension, such as
'( 70680 * ) ( 70677 * 0 )'. OpenDB draws every segment as a rectangle of its own, with the default extension at the
corner point. KLayout's DEF reader joins the short segment into the path before it and keeps only the explicit
extension, so the GDS streamed from the DEF lacks the corner's extension ('Joining path ... because of short-edged
begin or end segments' in its log). Each such segment is written here as a path of its own on its layer, which both
readers draw as OpenDB does, and the rest of the wire ends at the corner with its default extension.

Usage: def_short_ends.py DEF [--limit DBU]. The file is rewritten in place, and the number of segments split is
printed. A routing statement that cannot be read stops the script with an error.
"""
import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')
RECT = re.compile(r'\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)')
TOKEN = re.compile(r'\([^)]*\)|[^\s()]+')
VIA_LAYERS = re.compile(r'^VIA(\d)(\d)')


def fail(message):
    sys.exit(f'def_short_ends: {message}')


def split_statement(body, limit):
    """body: the text after '+ ROUTED' or 'NEW', without a trailing ';'. Returns the new statements' bodies."""
    tokens = TOKEN.findall(body)
    if not tokens or tokens[0].startswith('('):
        fail(f'routing statement without a layer: {body.strip()[:80]}')
    layer = tokens[0]
    rest = tokens[1:]
    # keywords between the layer and the first point (TAPER, STYLE n, MASK n) are kept with the statement
    head = [layer]
    while rest and not rest[0].startswith('('):
        head.append(rest.pop(0))
        if head[-1] in ('STYLE', 'MASK', 'TAPERRULE') and rest:
            head.append(rest.pop(0))
    items = []
    x = y = None
    current = layer
    rect_next = False
    for token in rest:
        if rect_next:
            # a patch: RECT ( dx1 dy1 dx2 dy2 ) around the point before it, kept as written
            if not RECT.fullmatch(token):
                fail(f'unread patch {token}')
            items.append(('word', token))
            rect_next = False
        elif token == 'RECT':
            items.append(('word', token))
            rect_next = True
        elif token.startswith('('):
            match = POINT.fullmatch(token)
            if not match:
                fail(f'unread point {token}')
            px, py, ext = match.groups()
            x = int(px) if px != '*' else x
            y = int(py) if py != '*' else y
            if x is None or y is None:
                fail(f'point {token} has no earlier point to take a coordinate from')
            items.append(('point', x, y, ext, current))
        elif token in ('MASK',) or re.fullmatch(r'\d+', token):
            items.append(('word', token))
        else:
            items.append(('via', token))
            found = VIA_LAYERS.match(token)
            if found:
                low, high = f'M{found.group(1)}', f'M{found.group(2)}'
                current = high if current == low else low if current == high else current
    if rect_next:
        fail(f'patch without its rectangle: {body.strip()[:80]}')
    # a short last segment: the last two items are points on one layer, the last with an explicit extension
    if (len(items) >= 3 and items[-1][0] == 'point' and items[-2][0] == 'point' and items[-1][3] is not None
            and items[-1][4] == items[-2][4]):
        _, x1, y1, ext, seg_layer = items[-1]
        _, x0, y0, _, _ = items[-2]
        if (x0 == x1) != (y0 == y1) and abs(x1 - x0) + abs(y1 - y0) < limit:
            kept = ' '.join(head) + ' ' + ' '.join(render(items[:-1]))
            short = f'{seg_layer} ( {x0} {y0} ) ( {x1} {y1} {ext} )'
            return [kept, short]
    return None


def render(items):
    out = []
    for item in items:
        if item[0] == 'point':
            _, x, y, ext, _ = item
            out.append(f'( {x} {y} {ext} )' if ext is not None else f'( {x} {y} )')
        else:
            out.append(item[1])
    return out


def main():
    args = sys.argv[1:]
    limit = 18
    if '--limit' in args:
        index = args.index('--limit')
        limit = int(args[index + 1])
        del args[index:index + 2]
    if len(args) != 1:
        fail('usage: def_short_ends.py DEF [--limit DBU]')
    path = args[0]
    text = open(path).read()
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        fail(f'{path} has no NETS section')
    nets = text[start:end]
    split = 0
    out = []
    # each net: '- name ( ... ) + ROUTED ... NEW ... ;'
    for net in re.split(r'(?<=;)\n', nets):
        marker = net.find('+ ROUTED')
        if marker < 0:
            out.append(net)
            continue
        tail = net[marker + len('+ ROUTED'):]
        # properties after the wiring (+ USE, + WEIGHT) would follow a '+'; the flow writes them before ROUTED
        if '+' in tail:
            fail(f'net with properties after its wiring: {net[:80]}')
        body = tail.rstrip()
        if not body.endswith(';'):
            fail(f'net without its closing semicolon: {net[:80]}')
        statements = re.split(r'\n\s*NEW\s', body[:-1])
        new = []
        for statement in statements:
            parts = split_statement(statement, limit)
            if parts:
                split += 1
                new.extend(parts)
            else:
                new.append(' '.join(statement.split()))
        out.append(net[:marker] + '+ ROUTED ' + '\n      NEW '.join(new) + ' ;')
    text = text[:start] + '\n'.join(out) + text[end:]
    open(path, 'w').write(text)
    print(f'def_short_ends: {split} short end segments written as paths of their own in {path}')


if __name__ == '__main__':
    main()
