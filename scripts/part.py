#!/usr/bin/env python3
# The part being built, and its layout settings from flow/parts

import os
import re
from pathlib import Path

PARTS_DIR = Path(__file__).resolve().parent.parent / "flow" / "parts"


def name():
    return os.environ.get("PART", "dpp_chip")


def settings(part=None):
    path = PARTS_DIR / f"{part or name()}.tcl"
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            key, value = match.groups()
            try:
                values[key] = float(value)
            except ValueError:
                values[key] = value
    for key in ("history_master", "history_words", "core_side"):
        if key not in values:
            raise ValueError(f"{path} sets no {key}")
    return values


def history_master():
    return settings()["history_master"]
