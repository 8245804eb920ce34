# ============================================================================
# eco_join_points.py : nets where a new condition can join a routed netlist
# ============================================================================
# Usage: eco_join_points.py ROUTED.v FIXED.v LIBERTY... --case REG=VALUE ...
#        --condition REG=VALUE ...
# ROUTED.v is the released netlist and FIXED.v the synthesized netlist of
# the fixed RTL; registers keep their names in both. The next-state functions
# of both are simulated on random vectors, a quarter of them with the --case
# registers set and the --condition true, a quarter with the condition true
# in any state, a quarter with the condition's first register group only,
# and a quarter free. The script lists the registers whose next state the
# fix changes, then every net, and every pair of nets, of their fan-in cones
# in ROUTED.v that give the fixed functions when the condition is joined to
# them by an OR. A pair found here is a candidate; the equivalence proof of
# the changed netlist decides.
import argparse
import gzip
import random
import re
import sys

VECTORS = 8192


# ---- cell functions ------------------------------------------------------------
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = outputs
    return functions


def python_expression(function):
    return function.replace("!", " ~").replace("*", " & ").replace("+", " | ")


# ---- netlist -------------------------------------------------------------------
def register_name(instance):
    return instance.split("$")[0]


def is_flop(cell):
    return cell.startswith("DFF") or cell.startswith("SDF")


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.functions = functions
        self.cells = []
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.free = {}
        self.alias = dict((left.strip().lstrip("\\"), right.strip().lstrip("\\")) for left, right in
                          re.findall(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", body))
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", body, re.M | re.S):
            cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if cell in ("input", "output", "wire", "assign", "module", "inout"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
                connections[pin.group(1)] = (pin.group(2) or "").strip().lstrip("\\")
            index = len(self.cells)
            self.cells.append((cell, name, connections))
            outputs = functions.get(cell)
            for pin, net in connections.items():
                if not net:
                    continue
                if is_flop(cell) and pin in ("Q", "QN"):
                    self.driver[net] = (index, pin)
                    self.free[net] = ("register", register_name(name), pin)
                elif outputs and pin in outputs and not is_flop(cell):
                    self.driver[net] = (index, pin)
                elif cell.startswith("fakeram") and pin.endswith("out") or pin == "GCLK":
                    self.driver[net] = (index, pin)
                    self.free[net] = ("pin", name, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            if is_flop(cell):
                self.registers[register_name(name)] = index

    def resolve(self, net):
        for _ in range(10):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def data_net(self, register):
        return self.cells[self.registers[register]][2]["D"]


class Simulation:
    def __init__(self, netlist, values):
        self.netlist = netlist
        self.values = values
        self.known = {}
        self.forced = {}

    def leaf(self, net):
        if net in ("1'b0", "1'h0", ""):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.values.mask
        if net in self.netlist.free:
            kind, name, pin = self.netlist.free[net]
            if kind == "register":
                value = self.values.get(("register", name))
                return value if pin == "Q" else ~value & self.values.mask
            return self.values.get(("pin", name, pin))
        return self.values.get(("port", net))

    def net(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            top = self.netlist.resolve(stack[-1])
            if top in self.known or top in self.forced:
                stack.pop()
                continue
            if top in self.netlist.free or top not in self.netlist.driver:
                self.known[top] = self.leaf(top)
                stack.pop()
                continue
            index, pin = self.netlist.driver[top]
            cell, name, connections = self.netlist.cells[index]
            function = self.netlist.functions[cell][pin]
            inputs = set(re.findall(r"[A-Za-z_]\w*", function))
            waiting = [self.netlist.resolve(connections.get(name_, "")) for name_ in inputs]
            waiting = [item for item in waiting if item not in self.known and item not in self.forced]
            if waiting:
                stack.extend(waiting)
                continue
            if function.strip() == "1":
                value = self.values.mask
            else:
                scope = {name_: self.net(connections.get(name_, "")) for name_ in inputs}
                value = eval(python_expression(function), {}, scope) & self.values.mask
            self.known[top] = value
            stack.pop()
        return self.forced.get(net, self.known.get(net))


# ---- vectors -------------------------------------------------------------------
class Vectors:
    def __init__(self, case, condition, seed):
        self.mask = (1 << VECTORS) - 1
        self.random = random.Random(seed)
        self.values = {("port", "scan_en"): 0, ("port", "scan_mode"): 0}
        quarter = (1 << (VECTORS // 4)) - 1
        first_group = condition[0][0].split("[")[0] if condition else ""
        for name, value in case + condition:
            if (name, value) in condition:
                where = quarter | quarter << (VECTORS // 4)
                if name.split("[")[0] == first_group:
                    where |= quarter << (VECTORS // 2)
            else:
                where = quarter
            bits = self.get(("register", name))
            self.values[("register", name)] = (bits & ~where) | (where if value else 0)

    def get(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(VECTORS)
        return self.values[key]


def assignments(items):
    found = []
    for item in items:
        name, _, value = item.rpartition("=")
        found.append((name, int(value, 0)))
    return found


# ---- search --------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="eco_join_points.py")
    parser.add_argument("routed")
    parser.add_argument("fixed")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--case", nargs="*", default=[])
    parser.add_argument("--condition", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    functions = read_liberty(options.liberty)
    routed = Netlist(options.routed, functions)
    fixed = Netlist(options.fixed, functions)
    condition = assignments(options.condition)
    vectors = Vectors(assignments(options.case), condition, options.seed)
    before = Simulation(routed, vectors)
    after = Simulation(fixed, vectors)

    joined = vectors.mask
    for name, value in condition:
        bits = vectors.get(("register", name))
        joined &= bits if value else ~bits & vectors.mask

    # Registers whose next state the fix changes.
    common = sorted(set(routed.registers) & set(fixed.registers))
    reference = {register: after.net(fixed.data_net(register)) for register in common}
    changed = [register for register in common if before.net(routed.data_net(register)) != reference[register]]
    print("registers changed by the fix: %d of %d" % (len(changed), len(common)))
    for register in changed:
        print("  " + register)
    if not changed:
        sys.exit("eco_join_points: the vectors show no change; widen --case")

    # Fan-in cone of those registers, and the registers each net reaches.
    cone = set()
    stack = [routed.resolve(routed.data_net(register)) for register in changed]
    while stack:
        net = routed.resolve(stack.pop())
        if net in cone:
            continue
        cone.add(net)
        if net in routed.driver and net not in routed.free:
            index, pin = routed.driver[net]
            stack.extend(source for name, source in routed.cells[index][2].items() if name != pin and source)

    reach_cache = {}

    def reached(start):
        if start in reach_cache:
            return reach_cache[start]
        found, seen, stack = set(), set(), [start]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in routed.loads.get(net, []):
                cell, name, connections = routed.cells[index]
                if is_flop(cell):
                    if pin == "D":
                        found.add(register_name(name))
                    continue
                outputs = functions.get(cell) or {}
                stack.extend(net_ for pin_, net_ in connections.items() if pin_ in outputs and net_)
        reach_cache[start] = found & set(fixed.registers)
        return reach_cache[start]

    def fixed_by(nets):
        trial = Simulation(routed, vectors)
        registers = set()
        for net in nets:
            trial.forced[net] = before.net(net) | joined
            registers |= reached(net)
        good = set()
        for register in registers:
            if trial.net(routed.data_net(register)) == reference[register]:
                if register in changed:
                    good.add(register)
            elif register not in changed:
                return None
        return good

    candidates = []
    for net in sorted(cone):
        if net in routed.free or net not in routed.driver or not reached(net) & set(changed):
            continue
        good = fixed_by([net])
        if good:
            candidates.append((net, good))
    print("single nets that fix some registers and break none: %d" % len(candidates))
    for net, good in candidates:
        mark = "all" if good >= set(changed) else "%d of %d" % (len(good), len(changed))
        print("  %-12s %s" % (net, mark))

    pairs = []
    for first in range(len(candidates)):
        for second in range(first + 1, len(candidates)):
            if candidates[first][1] | candidates[second][1] < set(changed):
                continue
            good = fixed_by([candidates[first][0], candidates[second][0]])
            if good is not None and good >= set(changed):
                pairs.append((candidates[first][0], candidates[second][0]))
    print("pairs that fix every changed register: %d" % len(pairs))
    for pair in pairs:
        print("  %s + %s" % pair)


if __name__ == "__main__":
    main()
