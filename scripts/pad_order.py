# Pad order table of the pad and supply map

import re

SIDES = ("west", "south", "east", "north")


def read_pad_order(path):
    """Read the pad order table as the floorplan stage does, one list of names per side."""
    sides = {side: [] for side in SIDES}
    rules = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"^=+(\s+=+)+\s*$", line):
                rules += 1
                continue
            if rules != 2 or not re.match(r"^\d+\s", line):
                continue
            fields = line.replace("``", "").split()
            if len(fields) != 5:
                raise ValueError(f"pad map: cannot read the row {line.strip()!r}")
            for side, name in zip(SIDES, fields[1:]):
                sides[side].append(name)
    return sides
