# DEF sections and net entries

import re

# Words of the wiring syntax
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
KEYWORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE", "+"}


class DefError(Exception):
    pass


# Read a DEF as lines
def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


# Find the header and END line of a section
def section(lines, name, path):
    starts = [index for index, line in enumerate(lines) if line.startswith(f"{name} ")]
    ends = [index for index, line in enumerate(lines) if line == f"END {name}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise DefError(f"{path} has no single {name} section")
    return starts[0], ends[0]


# Split a section into its entries, each a list of lines, in their order
def entries(lines, name, path):
    start, end = section(lines, name, path)
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            if current in found:
                raise DefError(f"{path} has {name} entry {current} twice")
            found[current] = []
            order.append(current)
        elif current is None:
            raise DefError(f"{path} has a {name} line outside an entry: {line}")
        found[current].append(line)
    for key, text in found.items():
        if not text[-1].endswith(";"):
            raise DefError(f"{path} has a {name} entry {key} that does not end with ';'")
    count = int(lines[start].split()[1])
    if count != len(order):
        raise DefError(f"{path} declares {count} {name} entries and holds {len(order)}")
    return found, order


# Take the part of a net entry ahead of its wiring
def header(entry):
    text = " ".join(line.strip() for line in entry)
    return re.split(r" \+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", text.rstrip(" ;"))[0]


# Measure a net entry's wire per layer in database units, and count its vias
def wire_length(entry):
    lengths = {}
    vias = 0
    text = " ".join(line.strip() for line in entry).rstrip(";")
    for part in re.split(r" (?=\+ ROUTED |\+ FIXED |\+ COVER |NEW )", text)[1:]:
        words = part.split()
        if words[0] == "+":
            words = words[1:]
        layer = words[1]
        words = words[2:]
        x = y = None
        after_via = False
        position = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                if after_via or end - position not in (3, 4):
                    raise DefError(f"cannot read wiring '{part}'")
                new_x = x if words[position + 1] == "*" else int(words[position + 1])
                new_y = y if words[position + 2] == "*" else int(words[position + 2])
                if x is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(new_x - x) + abs(new_y - y)
                x, y = new_x, new_y
                position = end + 1
            elif word == "RECT":
                position = words.index(")", position) + 1
            elif word in ORIENTATIONS and after_via:
                position += 1
            elif word in KEYWORDS or x is None:
                raise DefError(f"cannot read wiring '{part}'")
            else:
                vias += 1
                after_via = True
                position += 1
    return lengths, vias
