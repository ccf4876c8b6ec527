#!/usr/bin/env python3
"""Copies a DEF with the positions of two pins swapped."""

import re
import sys

source, target, first, second = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()

places = []
for name in (first, second):
    pattern = re.compile(r"^\s*- %s \+ NET [^;]*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))" % re.escape(name), re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{source}: pin {name} placed {len(matches)} times, once expected")
    places.append(matches[0])

head, tail = sorted(places, key=lambda match: match.start(1))
with open(target, "w") as handle:
    handle.write(text[:head.start(1)] + tail.group(1) + text[head.end(1):tail.start(1)] + head.group(1)
                 + text[tail.end(1):])
