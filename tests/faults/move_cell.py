#!/usr/bin/env python3
"""Deliberate test bug: move the first placed standard cell of a DEF by one site (0.48 um)."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(\n\s*- \S+ sg13g2_\w+ \+ (?:SOURCE \w+ \+ )?PLACED \( )(\d+) (\d+)( \) \w+ ;)")
match = pattern.search(text)
if not match:
    sys.exit(f"move cell: no placed cell in {source}")
moved = f"{match.group(1)}{int(match.group(2)) + 480} {match.group(3)}{match.group(4)}"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"move cell: moved one cell of {source} by 0.48 um into {target}")
