import sys
from decimal import Decimal, InvalidOperation

GRID = Decimal("0.005")
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"}


def fail(message):
    print(f"dropin: error: {message}", file=sys.stderr)
    sys.exit(2)


def grid(where, value):
    try:
        return int(round(Decimal(value) / GRID))
    except InvalidOperation:
        fail(f"{where}: '{value}' is not a number")


def microns(value):
    return f"{value * GRID:.3f}"


def rectangle(where, words):
    if words[1:2] == ["MASK"]:
        words = words[:1] + words[3:]
    if len(words) != 6 or words[5] != ";":
        fail(f"{where}: cannot read the rectangle")
    x0, y0, x1, y1 = (grid(where, value) for value in words[1:5])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    macros, outline, pins, obstructions, rules = [], {"ORIGIN": "0 0"}, {}, [], set()
    state, pin, layer = None, None, None
    for number, line in enumerate(lines, 1):
        words, where = line.split("#")[0].split(), f"{path}:{number}"
        if not words:
            continue
        key, closing = words[0], words[0] == "END" and len(words) == 1
        if state == "pin" and key == "PORT":
            state = "port"
        elif state == "pin" and key == "END" and words[1:] == [pin]:
            state = None
        elif state == "pin" and (key in PIN_KEYWORDS or key.startswith("ANTENNA")) or state == "port" and key == "CLASS":
            continue
        elif state in ("port", "obs") and key == "LAYER" and len(words) >= 3:
            layer = words[1]
            if state == "obs" and layer == "met4":
                rules.add(" ".join(words[2:-1]))
        elif state in ("port", "obs") and key == "RECT" and layer:
            shape = rectangle(where, words)
            if state == "port":
                pins[pin].append((layer, shape))
            elif layer == "met4":
                obstructions.append(shape)
        elif state in ("port", "obs") and closing:
            state, layer = "pin" if state == "port" else None, None
        elif state:
            fail(f"{where}: not understood in {'the obstructions' if state == 'obs' else 'pin ' + pin}: {line.strip()}")
        elif key == "MACRO":
            macros.append(words[1])
        elif macros and key in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY"):
            outline[key] = " ".join(sorted(words[1:-1]) if key == "SYMMETRY" else words[1:-1])
        elif macros and key == "PIN" and len(words) == 2:
            state, pin = "pin", words[1]
            pins.setdefault(pin, [])
        elif macros and key == "OBS":
            state = "obs"
    if state:
        fail(f"{path}: ends inside a {state} section")
    if len(macros) != 1 or not pins or not obstructions:
        fail(f"{path}: needs one MACRO with pins and met4 OBS, found {len(macros)} MACRO, {len(pins)} PIN,"
             f" {len(obstructions)} met4 OBS rectangles")
    size, origin = outline.get("SIZE", "").split(), outline["ORIGIN"].split()
    if len(size) != 3 or size[1] != "BY" or len(origin) != 2:
        fail(f"{path}: cannot read SIZE and ORIGIN")
    left, bottom = (-grid(path, value) for value in origin)
    box = left, bottom, left + grid(path, size[0]), bottom + grid(path, size[2])
    outline["SIZE"] = f"{microns(box[2] - left)} x {microns(box[3] - bottom)}"
    outline["ORIGIN"] = f"{microns(-left)} {microns(-bottom)}"
    return {"outline": outline, "box": box, "pins": pins, "openings": openings(box, obstructions), "rules": rules}


def openings(box, obstructions):
    # uncovered y ranges of each x slab, neighbouring slabs with the same ranges merged
    xs = sorted({box[0], box[2]} | {x for shape in obstructions for x in (shape[0], shape[2]) if box[0] < x < box[2]})
    found = []
    for a, b in zip(xs, xs[1:]):
        gaps, y = [], box[1]
        for y0, y1 in sorted((max(y0, box[1]), min(y1, box[3])) for x0, y0, x1, y1 in obstructions if x0 <= a and x1 >= b):
            if y0 > y:
                gaps.append((y, y0))
            y = max(y, y1)
        if y < box[3]:
            gaps.append((y, box[3]))
        if gaps and found and found[-1][1:] == (a, tuple(gaps)):
            found[-1] = (found[-1][0], b, found[-1][2])
        elif gaps:
            found.append((a, b, tuple(gaps)))
    return set(found)


def edges(box, shape):
    touched = [name for name, at, limit in zip(("west", "south", "east", "north"), shape, box) if at == limit]
    return touched or ["inside"]


def edge_order(lef):
    order = {}
    for name, shapes in lef["pins"].items():
        for layer, shape in shapes:
            for edge in edges(lef["box"], shape):
                along = shape[1] + shape[3] if edge in ("west", "east") else shape[0] + shape[2]
                order.setdefault(edge, []).append((along, layer, name))
    return {edge: [name for _, _, name in sorted(entries)] for edge, entries in order.items()}


def pin_view(lef, name):
    shapes = lef["pins"][name]
    layers = " ".join(sorted({layer for layer, _ in shapes}))
    sides = " ".join(sorted({edge for _, shape in shapes for edge in edges(lef["box"], shape)}))
    return layers, sides, set(shapes)


def describe(shapes):
    return ", ".join(f"{layer} {' '.join(map(microns, shape))}" for layer, shape in sorted(shapes))


def compare(what, old, now):
    if old != now:
        misses.append(f"{what} {old or 'none'} in REFERENCE, {now or 'none'} in NEW")


if len(sys.argv) != 3:
    fail("usage: dropin_check.py REFERENCE.lef NEW.lef")
reference, new = read_lef(sys.argv[1]), read_lef(sys.argv[2])
misses = []

# outline
for key in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY"):
    compare(key, reference["outline"].get(key), new["outline"].get(key))

# pins
for name in sorted(set(reference["pins"]) ^ set(new["pins"])):
    misses.append(f"pin {name} only in {'REFERENCE' if name in reference['pins'] else 'NEW'}")
for name in sorted(set(reference["pins"]) & set(new["pins"])):
    old, now = pin_view(reference, name), pin_view(new, name)
    compare(f"pin {name} on", old[0], now[0])
    compare(f"pin {name} on edge", old[1], now[1])
    compare(f"pin {name} shapes", describe(old[2] - now[2]), describe(now[2] - old[2]))

# order along each edge
orders = edge_order(reference), edge_order(new)
for edge in sorted(set(orders[0]) | set(orders[1])):
    old, now = orders[0].get(edge, []), orders[1].get(edge, [])
    at = next((index for index, pair in enumerate(zip(old, now)) if pair[0] != pair[1]), min(len(old), len(now)))
    compare(f"{edge} edge order from place {at + 1}", " ".join(old[at:at + 3]), " ".join(now[at:at + 3]))

# met4 openings
for opening in sorted(reference["openings"] ^ new["openings"]):
    spans = ", ".join(f"{microns(y0)}-{microns(y1)}" for y0, y1 in opening[2])
    misses.append(f"met4 opening x {microns(opening[0])}-{microns(opening[1])} y {spans}"
                  f" {'closed in NEW' if opening in reference['openings'] else 'not in REFERENCE'}")
compare("met4 obstruction rule", " ".join(sorted(reference["rules"])), " ".join(sorted(new["rules"])))

for miss in misses:
    print(f"miss: {miss}")
verdict = f"{len(misses)} difference{'s' * (len(misses) > 1)} from {sys.argv[1]}" if misses else f"all as in {sys.argv[1]}"
print(f"dropin: {len(new['pins'])} pins on {len(set(orders[1]) - {'inside'})} edges, outline {new['outline']['SIZE']} um,"
      f" {len(new['openings'])} open met4 tracks, {verdict}")
sys.exit(1 if misses else 0)
