#!/usr/bin/env python3
# SRAM Liberty without power

import sys

source_path, target_path = sys.argv[1], sys.argv[2]
text = open(source_path).read()

# Drop every internal_power group and the cell's leakage
# The requirements give each SRAM's power as a fixed figure that sign-off adds per
# instance, so the view's own power would count twice.
kept = []
position = 0
dropped = 0
while True:
    start = text.find("internal_power", position)
    if start < 0:
        kept.append(text[position:])
        break
    line_start = text.rfind("\n", 0, start) + 1
    kept.append(text[position:line_start])
    depth = 0
    cursor = text.index("{", start)
    while True:
        if text[cursor] == "{":
            depth += 1
        elif text[cursor] == "}":
            depth -= 1
            if depth == 0:
                break
        cursor += 1
    position = text.index("\n", cursor) + 1
    dropped += 1
lines = [line for line in "".join(kept).split("\n") if not line.strip().startswith("cell_leakage_power")]
open(target_path, "w").write("\n".join(lines))
print(f"liberty without power: {target_path}, {dropped} internal_power groups and the leakage dropped")
