#!/usr/bin/env python3
# An abstract whose M3 obstruction covers the middle of the north-east keep-out, as a whole-layer bloat would.
import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if not size:
    sys.exit(f"{source}: no SIZE")
width, height = float(size[1]), float(size[2])
box = f"RECT {width - 15:.3f} {height - 15:.3f} {width - 5:.3f} {height - 5:.3f} ;"
text, count = re.subn(r"(\n(\s*)LAYER M3 ;\n)", lambda match: f"{match[1]}{match[2]} {box}\n", text, count=1)
if count != 1:
    sys.exit(f"{source}: no M3 obstruction to widen")
Path(target).write_text(text)
