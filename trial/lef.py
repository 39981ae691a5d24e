"""Rectangles of a LEF body, layer by layer."""

import re

LAYER = re.compile(r"\s*LAYER\s+(\S+)")
RECT = re.compile(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")


def layer_rects(body, units):
    """(layer, (x1, y1, x2, y2)) for each RECT, in units per micron."""
    shapes = []
    layer = None
    for line in body.splitlines():
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
        found = RECT.match(line)
        if found:
            shapes.append((layer, tuple(round(float(value) * units) for value in found.groups())))
    return shapes
