import re
import sys

# A layout's rule report held to a reference's, an ECO's base or the last
# release: no more trunk nets or wire below met4, no more or longer shapes on
# reserved tracks, no unpadded cell more.

PATTERNS = {
    "trunk_nets": r"^rules: (\d+) clock nets above the leaf buffers, (\d+) with wire below met4$",
    "padded": r"^rules: (\d+) cells of \d+ padded masters, (\d+) without a free site on each side$",
    "reserved": r"^rules: \d+ reserved met4 tracks, (\d+) shapes on them outside the macros$",
}
TRUNK_WIRE = r"^miss: \d+ of \d+ clock nets above the leaf buffers have ([\d.]+) um of wire below met4$"
RESERVED_LONGEST = r"^miss: \d+ shapes of \d+ nets lie on reserved tracks outside the macros, the longest ([\d.]+) um$"


def figures(path):
    lines = open(path).read().splitlines()
    found = {}
    for name, pattern in PATTERNS.items():
        matches = [re.match(pattern, line) for line in lines]
        matches = [match for match in matches if match]
        if len(matches) != 1:
            sys.exit(f"miss: {path} has {len(matches)} lines for {name}")
        found[name] = matches[0].groups()
    wire = [re.match(TRUNK_WIRE, line) for line in lines]
    wire = [match for match in wire if match]
    longest = [re.match(RESERVED_LONGEST, line) for line in lines]
    longest = [match for match in longest if match]
    result = {
        "trunk nets below met4": int(found["trunk_nets"][1]),
        "trunk wire below met4 (um)": float(wire[0].group(1)) if wire else 0.0,
        "cells without padding": int(found["padded"][1]),
        "shapes on reserved tracks": int(found["reserved"][0]),
        "longest shape on a reserved track (um)": float(longest[0].group(1)) if longest else 0.0,
    }
    if result["trunk nets below met4"] and not wire:
        sys.exit(f"miss: {path} counts trunk nets below met4 but gives no length")
    if result["shapes on reserved tracks"] and not longest:
        sys.exit(f"miss: {path} counts reserved-track shapes but gives no length")
    return result


reference_path, layout_path = sys.argv[1], sys.argv[2]
reference = figures(reference_path)
layout = figures(layout_path)
worse = 0
for name in reference:
    verdict = "no worse" if layout[name] <= reference[name] else "worse"
    print(f"rules: {name}, reference {reference[name]:g}, this layout {layout[name]:g}, {verdict}")
    if layout[name] > reference[name]:
        print(f"miss: {name} rose from {reference[name]:g} to {layout[name]:g}")
        worse += 1
if worse:
    sys.exit(1)
print(f"rules: no worse than {reference_path} on every rule")
