#!/usr/bin/env python3
"""Flow against sign-off slack at every endpoint, from the two reports of extraction_gap.tcl"""

import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[-1] in ("(MET)", "(VIOLATED)"):
                slacks[words[0]] = min(slacks.get(words[0], float("inf")), float(words[-2]))
    if not slacks:
        raise ValueError(f"no endpoint slacks in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="OUT of extraction_gap.tcl; reads PREFIX.flow and PREFIX.signoff")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    try:
        flow = read_slacks(args.prefix + ".flow")
        signoff = read_slacks(args.prefix + ".signoff")
    except (OSError, ValueError) as error:
        print(f"extraction gap: FAIL, {error}")
        return 1

    common = [name for name in flow if name in signoff]
    gaps = [flow[name] - signoff[name] for name in common]
    print(f"extraction gap: {len(common):,} endpoints, worst flow {min(flow.values()):+.3f} ns, "
          f"worst sign-off {min(signoff.values()):+.3f} ns, flow minus sign-off mean {statistics.mean(gaps):+.3f}, "
          f"median {statistics.median(gaps):+.3f}, largest {max(gaps):+.3f}, least {min(gaps):+.3f} ns")
    print(f"{'flow':>8} {'sign-off':>8} {'gap':>8}  endpoint (worst at sign-off)")
    for name in sorted(common, key=lambda name: signoff[name])[:args.worst]:
        print(f"{flow[name]:+8.3f} {signoff[name]:+8.3f} {flow[name] - signoff[name]:+8.3f}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
