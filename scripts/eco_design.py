#!/usr/bin/env python3
"""Print design.json for the ECO tree, with every path that has a copy there rewritten to the copy."""
import json
import sys
from pathlib import Path

PATH_KEYS = {
    None: ["files", "inc", "verilog", "spec", "model"],
    "bench": ["files", "inc", "data"],
    "flow": ["config", "sdc"],
}


def rewrite(path, tree):
    copy = tree / path
    if copy.exists():
        return copy.as_posix() if path != "." else tree.as_posix()
    if not Path(path).exists():
        sys.exit(f"eco_design: {path} is neither in {tree} nor in the project")
    return path


def main():
    tree = Path(sys.argv[1])
    design = json.loads(Path(sys.argv[2]).read_text())
    for section, keys in PATH_KEYS.items():
        table = design if section is None else design.get(section) or {}
        for key in keys:
            value = table.get(key)
            if isinstance(value, str):
                table[key] = rewrite(value, tree)
            elif isinstance(value, list):
                table[key] = [rewrite(path, tree) for path in value]
    print(json.dumps(design, indent=2))


main()
