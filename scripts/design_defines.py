import json
import re
import sys

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
WORD = re.compile(r"[A-Za-z0-9_]+")
PLACES = {"rtl": "RTL", "bench": "testbench"}


def fail(message):
    print(message)
    sys.exit(1)


# PARTS
# "rtl" reads the design's "defines" and "bench" the testbench's. A missing or null entry holds no define.
def part_defines(design, part, file):
    if part not in PLACES:
        fail(f"no part {part} in a design file")
    holder = design.get("bench") if part == "bench" else design
    if not isinstance(holder, dict):
        fail(f"{file} has no bench entry")
    defines = holder.get("defines")
    if defines is None:
        return {}
    if not isinstance(defines, dict):
        fail(f"{file}: the {PLACES[part]} defines are not an object of names and values")
    words = {}
    for name, value in defines.items():
        if not NAME.fullmatch(name):
            fail(f"{file}: the {PLACES[part]} defines hold {name!r}, which is not a macro name")
        if isinstance(value, bool) or not isinstance(value, (int, str)) or not WORD.fullmatch(str(value)):
            fail(f"{file}: the {PLACES[part]} defines give {name} the value {json.dumps(value)}, not an integer or a word")
        words[name] = str(value)
    return words


# The parts are compiled together, so every name must have one value in every part
file = sys.argv[1]
try:
    with open(file) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"{file} is not read as JSON: {error}")
if not isinstance(design, dict):
    fail(f"{file} is not a JSON object")
parts = {part: part_defines(design, part, file) for part in sys.argv[2:]}
merged = {}
for part, defines in parts.items():
    for name, value in defines.items():
        for other, other_defines in parts.items():
            if name not in other_defines:
                fail(f"{file} sets {name} for the {PLACES[part]} but not for the {PLACES[other]}, which one "
                     f"simulation cannot hold")
            if other_defines[name] != value:
                fail(f"{file} sets {name} to {value} for the {PLACES[part]} and to {other_defines[name]} for the "
                     f"{PLACES[other]}, which one simulation cannot hold")
        merged[name] = value
for name, value in merged.items():
    print(name, value)
