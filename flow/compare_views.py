# ============================================================================
# compare_views.py : timing views and parasitics of two grades compared
# ============================================================================

# Each file must equal its counterpart after the first line, which names
# the writer, or differ only in numbers by at most the tolerance. The
# minimum period of a view is the period less the worst slack, so it picks
# up rounding of the order of 0.0001 ps from the period of the grade. The
# writer rounds each number to its printed digits, so a value that lies on
# a rounding edge can come out one unit apart in its last digit in the two
# sessions: two decimals printed with the same number of digits that differ
# by exactly one unit there count as a rounding step and are listed one by
# one; any other difference over the tolerance is a miss.

import filecmp
import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: compare_views.py TOLERANCE FOLDER_A FOLDER_B FILE...")
tolerance = float(sys.argv[1])
folder_a, folder_b = sys.argv[2:4]
number = re.compile(r"[-+]?(?:\d+\.\d*|\.\d+|\d+)(?:[eE][-+]?\d+)?")


def last_unit(text):
    """One unit of the last printed digit of a plain decimal, else None."""
    if "e" in text.lower() or "." not in text:
        return None
    return 10.0 ** -len(text.split(".")[1])


def rounding_step(text_a, text_b):
    unit = last_unit(text_a)
    if unit is None or unit != last_unit(text_b):
        return False
    return abs(abs(float(text_a) - float(text_b)) - unit) < unit * 1e-6


def body(path):
    with open(path) as stream:
        stream.readline()
        return stream.read().split("\n")


misses = 0
print(f"Timing views and parasitics of {folder_a} against {folder_b}, tolerance {tolerance}")
print()
for name in sys.argv[4:]:
    path_a, path_b = f"{folder_a}/{name}", f"{folder_b}/{name}"
    lines_a, lines_b = body(path_a), body(path_b)
    if lines_a == lines_b:
        print(f"{name:24s} equal after the first line")
        continue
    fault = None
    largest = (0.0, 0)
    steps = []
    if len(lines_a) != len(lines_b):
        fault = f"{len(lines_a)} lines against {len(lines_b)}"
    else:
        for index, (line_a, line_b) in enumerate(zip(lines_a, lines_b), start=2):
            if line_a == line_b:
                continue
            if number.sub("#", line_a) != number.sub("#", line_b):
                fault = f"line {index} differs in more than its numbers"
                break
            for value_a, value_b in zip(number.findall(line_a), number.findall(line_b)):
                difference = abs(float(value_a) - float(value_b))
                if difference > tolerance and rounding_step(value_a, value_b):
                    steps.append((index, value_a, value_b))
                    continue
                if difference > largest[0]:
                    largest = (difference, index)
        if fault is None and largest[0] > tolerance:
            fault = f"line {largest[1]} differs by {largest[0]:.6g}, over the tolerance"
    if fault:
        print(f"MISS: {name} differs between the grades: {fault}")
        misses += 1
    else:
        print(f"{name:24s} equal within {tolerance}, largest difference {largest[0]:.6g} at line {largest[1]}, "
              f"{len(steps)} rounding step(s)")
    for index, value_a, value_b in steps:
        print(f"  rounding step at line {index}: {value_a} against {value_b}")

print()
print("RESULT grades: pass" if not misses else f"RESULT grades: {misses} miss(es)")
