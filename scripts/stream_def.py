#!/usr/bin/env python3
"""Copy of a routed DEF for streaming to GDS, without the routes' end stubs.

The detailed router ends some wires with a stub of a few nm whose end has no
extension, for example "( 50730 * ) ( 50733 * 0 )". KLayout's DEF reader joins
such a stub to the segment before it and gives the joined path the stub's
zero extension, so the GDS loses the end of that segment's own extension
(half the wire's width), and sign-off's trace of the database's wires in the
GDS misses it. A stub no longer than the smallest half width of the routing
layers (9 nm, M1 to M3) that ends a path at a point with a segment end before
it lies inside that segment's extended end, whatever its direction, so the
copy leaves it out and the shapes' union is the database's.

Usage: stream_def.py IN.def OUT.def  (OUT in IN's folder, since the flow's
KLayout technology finds its LEFs from the DEF's folder). Prints each stub
left out; fails on a DEF without a NETS section.
"""
import re
import sys

HALF_WIDTH_DBU = 9          # M1 to M3 are 18 nm wide, at 1000 DBU per um
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def tokens(text):
    """Points as ('pt', x, y, ext, start, end), other words as ('w', word, start, end)."""
    out = []
    i = 0
    n = len(text)
    while i < n:
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "(":
            m = POINT.match(text, i)
            if m:
                out.append(("pt", m.group(1), m.group(2), m.group(3), m.start(), m.end()))
                i = m.end()
                continue
            j = text.index(")", i) + 1
            out.append(("w", text[i:j], i, j))
            i = j
            continue
        j = i
        while j < n and not text[j].isspace():
            j += 1
        out.append(("w", text[i:j], i, j))
        i = j
    return out


def stubs(statement):
    """Character spans of the end stubs to leave out of one net statement."""
    toks = tokens(statement)
    spans = []
    path = None          # tokens of the current path
    for k, tok in enumerate(toks):
        word = tok[1] if tok[0] == "w" else None
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") or word in ("+", ";") or word is not None and word.startswith("+"):
            if path is not None:
                spans.extend(path_stub(path))
            path = [] if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") else None
            continue
        if path is not None:
            path.append(tok)
    if path is not None:
        spans.extend(path_stub(path))
    return spans


def path_stub(path):
    # path: layer word, then points, vias and other words
    if len(path) < 3 or path[0][0] != "w":
        return []
    body = path[1:]
    if any(t[0] == "w" and t[1] in ("RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE") for t in body):
        return []
    last, before = body[-1], body[-2]
    if last[0] != "pt" or before[0] != "pt" or last[3] != "0" or before[3] is not None:
        return []
    # the point before the stub must end a segment: a point earlier in the path
    points = [t for t in body if t[0] == "pt"]
    if len(points) < 3:
        return []
    # resolve '*' against the previous point
    xs, ys = [], []
    for t in points:
        x = int(t[1]) if t[1] != "*" else xs[-1]
        y = int(t[2]) if t[2] != "*" else ys[-1]
        xs.append(x)
        ys.append(y)
    x0, y0 = xs[-3], ys[-3]
    x1, y1 = xs[-2], ys[-2]
    x2, y2 = xs[-1], ys[-1]
    if (x0, y0) == (x1, y1):
        return []
    if x1 != x2 and y1 != y2:
        return []
    if abs(x2 - x1) + abs(y2 - y1) >= HALF_WIDTH_DBU:
        return []
    return [(last[4], last[5], (x1, y1, x2, y2))]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit("stream_def: %s has no NETS section" % sys.argv[1])
    section = text[start.end():end.start()]
    out = []
    pos = 0
    count = 0
    for m in re.finditer(r"^\s*-\s+(\S+)(.*?);[ \t]*$", section, re.M | re.S):
        spans = stubs(m.group(0))
        if not spans:
            continue
        for s, e, (x1, y1, x2, y2) in sorted(spans, reverse=True):
            count += 1
            print("stream_def: %s: stub (%d %d) to (%d %d) left out" % (m.group(1), x1, y1, x2, y2))
        statement = m.group(0)
        for s, e, _ in sorted(spans, reverse=True):
            statement = statement[:s] + statement[e:]
        out.append(section[pos:m.start()])
        out.append(statement)
        pos = m.end()
    out.append(section[pos:])
    with open(sys.argv[2], "w") as f:
        f.write(text[:start.end()] + "".join(out) + text[end.start():])
    print("stream_def: %d stubs left out" % count)


if __name__ == "__main__":
    main()
