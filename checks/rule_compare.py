import re
import sys

# An ECO's rule report held to its base's: no more trunk nets or wire below
# met4, no more or longer shapes on reserved tracks, no unpadded cell more.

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


base_path, eco_path = sys.argv[1], sys.argv[2]
base = figures(base_path)
eco = figures(eco_path)
worse = 0
for name in base:
    verdict = "no worse" if eco[name] <= base[name] else "worse"
    print(f"rules: {name}, base {base[name]:g}, ECO {eco[name]:g}, {verdict}")
    if eco[name] > base[name]:
        print(f"miss: {name} rose from {base[name]:g} to {eco[name]:g}")
        worse += 1
if worse:
    sys.exit(1)
print("rules: the ECO's layout is no worse than its base's on every rule")
