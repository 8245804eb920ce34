# ============================================================================
# hold_causes.py : scan links and hold margin from the slack listings
# ============================================================================

import sys
from collections import Counter
from pathlib import Path


def rows(path):
    text = Path(path).read_text()
    lines = [line.split() for line in text.splitlines() if line and not line.startswith("#")]
    if not lines:
        sys.exit(f"hold_causes: {path} lists nothing")
    return lines


def share(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def spread(values):
    return (f"{len(values):6d}  min {min(values):6.1f}  1% {share(values, 0.01):6.1f}  "
            f"median {share(values, 0.5):6.1f}  99% {share(values, 0.99):6.1f}  "
            f"99.9% {share(values, 0.999):6.1f}  max {max(values):6.1f}")


# ---- scan links ------------------------------------------------------------------
def scan_links(path):
    kinds = {}
    differences = []
    checks = []
    for launch, capture, same_leaf, same_gate, holds, others, _, _, difference, check, slack in rows(path):
        if same_leaf == "1":
            kind = "same leaf buffer"
        elif same_gate == "1":
            kind = "same clock gate, other leaf"
        else:
            kind = "other clock gate"
        links, buffered, buffers = kinds.get(kind, (0, 0, 0))
        holds = int(holds)
        kinds[kind] = (links + 1, buffered + (holds > 0), buffers + holds)
        if holds:
            differences.append(float(difference))
            checks.append(float(check))
    print("scan links by clock, from", path)
    print(f"  {'kind':30s} {'links':>7s} {'buffered':>9s} {'buffers':>8s}")
    for kind in ("same leaf buffer", "same clock gate, other leaf", "other clock gate"):
        links, buffered, buffers = kinds.get(kind, (0, 0, 0))
        print(f"  {kind:30s} {links:7d} {buffered:9d} {buffers:8d}")
    if differences:
        print("  capture minus launch clock arrival (FF, early) over buffered links, ps")
        print("  " + spread(differences))
        print("  the same as the hold check sees it: late capture less common pessimism, minus early launch")
        print("  " + spread(checks))
        bins = Counter(5 * int(value // 5) for value in checks)
        for low in sorted(bins):
            print(f"    {low:4d} to {low + 5:4d} ps  {bins[low]:6d}")
    print()


# ---- estimated against extracted slack ------------------------------------------------
def endpoints(path):
    return {name: (float(hold), float(setup), int(chain)) for name, hold, setup, chain in rows(path)}


def margin(estimate_path, routed_path, label):
    estimate = endpoints(estimate_path)
    routed = endpoints(routed_path)
    hold = [estimate[name][0] - routed[name][0] for name in estimate
            if name in routed and estimate[name][2] and estimate[name][2] == routed[name][2]]
    setup = [estimate[name][1] - routed[name][1] for name in estimate
             if name in routed and routed[name][1] < 300]
    print(f"{label} estimate minus routed extraction, ps")
    print("  hold, repaired endpoints with the same hold buffers in both")
    print("  " + spread(hold))
    print("  setup, endpoints within 300 ps of failing when routed")
    print("  " + spread(setup))
    print()


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: hold_causes.py LINKS CTS_SLACK GRT_SLACK ROUTED_SLACK")
    links, cts, grt, routed = sys.argv[1:]
    scan_links(links)
    margin(cts, routed, "clock tree stage (placement)")
    margin(grt, routed, "global route stage")
