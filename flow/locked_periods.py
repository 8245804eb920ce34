# ============================================================================
# locked_periods.py : clock periods of one mode from a limits file
# ============================================================================

# Prints "clk PERIOD pclk PERIOD" in ps for the SDC read-back. For each
# clock the first [[timing.clock]] entry that matches its name and the mode
# binds, as in sign-off.

import fnmatch
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: locked_periods.py LIMITS.toml MODE")
limits_file, mode = sys.argv[1:]
with open(limits_file, "rb") as stream:
    limits = tomllib.load(stream)

words = []
for clock in ("clk", "pclk"):
    for entry in limits.get("timing", {}).get("clock", []):
        if fnmatch.fnmatchcase(clock, entry["name"]) and mode in entry.get("modes", [mode]):
            words += [clock, f"{entry['period_ns'] * 1000:.1f}"]
            break
    else:
        sys.exit(f"locked_periods: no clock entry of {limits_file} binds {clock} in mode {mode}")
print(" ".join(words))
