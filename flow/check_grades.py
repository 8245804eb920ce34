# ============================================================================
# check_grades.py : design descriptions of the two speed grades
# ============================================================================

# The 900 MHz description must equal the 1.1 GHz one except for the clk
# period and target, and each description's clk period must be the locked
# period of its grade, so that the two never drift apart.

import json
import sys
import tomllib

if len(sys.argv) != 5:
    sys.exit("usage: check_grades.py DESIGN.json LIMITS.toml DESIGN_900.json LIMITS_900.toml")


def locked_clk_period(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    for entry in limits["timing"]["clock"]:
        if entry["name"] == "clk" and "func" in entry.get("modes", ["func"]):
            return entry["period_ns"]
    sys.exit(f"check_grades: {path} has no functional clk period")


def clk_entry(description):
    entries = [clock for clock in description["clocks"] if clock["port"] == "clk"]
    return entries[0] if len(entries) == 1 else None


misses = []
descriptions = []
for design_path, limits_path in ((sys.argv[1], sys.argv[2]), (sys.argv[3], sys.argv[4])):
    with open(design_path) as stream:
        description = json.load(stream)
    descriptions.append(description)
    clock = clk_entry(description)
    period = locked_clk_period(limits_path)
    if clock is None:
        misses.append(f"{design_path} has no single clk entry")
        continue
    for key in ("period_ns", "target_ns"):
        if clock.get(key) != period:
            misses.append(f"{design_path}: clk {key} is {clock.get(key)}, the locked period of {limits_path} is {period}")
    print(f"{design_path:18s} clk {clock.get('period_ns')} ns, locked {period} ns ({limits_path})")

# ---- the rest must be equal --------------------------------------------------------
if len(descriptions) == 2 and all(clk_entry(description) for description in descriptions):
    stripped = []
    for description in descriptions:
        copy = json.loads(json.dumps(description))
        for key in ("period_ns", "target_ns"):
            clk_entry(copy).pop(key, None)
        stripped.append(copy)
    for key in sorted(set(stripped[0]) | set(stripped[1])):
        if stripped[0].get(key) != stripped[1].get(key):
            misses.append(f"the descriptions differ in '{key}'")

for text in misses:
    print(f"MISS: {text}")
print("RESULT grades: pass" if not misses else f"RESULT grades: {len(misses)} miss(es)")
sys.exit(1 if misses else 0)
