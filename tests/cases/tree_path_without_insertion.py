#!/usr/bin/env python3
"""A hand-off folder whose FF model gives the latest rising clk sink without its macro's internal insertion.

write_timing_model wrote the model so before flow/handoff.tcl rewrote its clock tree paths: the latest rising
sink at FF is a history macro, and the model carried its pin arrival, 40 ps short of its latency. Every
other file of the folder is a link to the hand-off's own.
"""
import re
import sys
from pathlib import Path

INSERTION_PS = 40.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tree_path_without_insertion.py HANDOFF OUT")
    handoff, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for path in handoff.iterdir():
        link = out / path.name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(path.resolve())
    name = "prefetch_coordinator_ff.lib"
    text = (handoff / name).read_text()
    block = re.search(r'pin\("clk"\) \{.*?\n    \}', text, re.S)
    if not block:
        sys.exit(f"{handoff / name}: no clk pin")
    pattern = r'(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([-\d.]+)'
    edited, count = re.subn(pattern, lambda m: f"{m[1]}{float(m[2]) - INSERTION_PS:.5f}", block[0])
    if count != 1:
        sys.exit(f"{handoff / name}: {count} rising max_clock_tree_path values on clk, expected 1")
    (out / name).unlink()
    (out / name).write_text(text[:block.start()] + edited + text[block.end():])
    print(f"{out / name}: the latest rising clk tree path {INSERTION_PS:.0f} ps short")


if __name__ == "__main__":
    main()
