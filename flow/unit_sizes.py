# ============================================================================
# unit_sizes.py : cells of each unit from the synthesis cell report
# ============================================================================
import re
import sys

UNITS = ["its_msi_in", "its_xlate", "its_tracker", "its_redist_port", "its_cmd_fetch",
         "its_cmd_exec", "its_table_walk", "its_axi_mgr", "its_apb_if", "its_regs"]
WRAPPERS = ["its_sram_", "its_clock_gate", "its_sync", "its_reset_sync"]

own = {}
children = {}
module = None
in_submodules = False
for line in open(sys.argv[1]):
    heading = re.match(r"^=== (.+) ===$", line)
    if heading:
        module = heading.group(1)
        in_submodules = False
        continue
    if module is None or module == "design hierarchy":
        continue
    cells = re.match(r"^\s+(\d+)\s+[\d.]+ cells$", line)
    if cells:
        own[module] = own.get(module, 0) + int(cells.group(1))
        continue
    macro = re.match(r"^\s+(\d+)\s+[\d.]+\s+fakeram\S+$", line)
    if macro:
        own[module] -= int(macro.group(1))
        continue
    if re.match(r"^\s+\d+\s+- submodules$", line):
        in_submodules = True
        continue
    child = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
    if child and in_submodules:
        children.setdefault(module, []).append((child.group(2), int(child.group(1))))

if not own or "its" not in own:
    sys.exit("no module counts found in " + sys.argv[1])


# Cells of a module with everything that it instantiates.
def total(name):
    if name not in own:
        sys.exit("module " + name + " is instantiated but has no count")
    return own[name] + sum(count * total(child) for child, count in children.get(name, []))


rows = {}
for child, count in children.get("its", []):
    base = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", child)
    if base not in UNITS and not any(base.startswith(prefix) for prefix in WRAPPERS):
        sys.exit("module " + child + " belongs to no unit")
    key = base if base in UNITS else "top level"
    rows[key] = rows.get(key, 0) + count * total(child)
rows["top level"] = rows.get("top level", 0) + own["its"]

missing = [unit for unit in UNITS if not rows.get(unit)]
if missing:
    sys.exit("no cells found for " + " ".join(missing))

for name in UNITS + ["top level"]:
    print(f"{name:<16} {rows[name]:>7}")
print(f"{'total':<16} {sum(rows.values()):>7}")
