#!/usr/bin/env python3
"""Print the file sections of a unified diff whose target is one of the named paths."""
import sys

patch, wanted = sys.argv[1], set(sys.argv[2:])
lines = open(patch).read().splitlines(keepends=True)

# a section starts at a '--- ' line followed by its '+++ ' line
starts = [i for i in range(len(lines) - 1) if lines[i].startswith("--- ") and lines[i + 1].startswith("+++ ")]
found = set()
for number, start in enumerate(starts):
    end = starts[number + 1] if number + 1 < len(starts) else len(lines)
    target = lines[start + 1][4:].split("\t")[0].strip()
    path = target[2:] if target.startswith("b/") else target
    if path in wanted:
        found.add(path)
        sys.stdout.write("".join(lines[start:end]))

missing = wanted - found
if missing:
    sys.exit("select_patch: no section for " + ", ".join(sorted(missing)) + " in " + patch)
