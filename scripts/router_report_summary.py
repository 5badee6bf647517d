"""Counts the entries of a detailed-router DRC report (detailed_route -output_drc) by type
and layer and by the nets they name, and gives their extent.

Usage: router_report_summary.py REPORT [RUN] > SUMMARY
"""
import collections
import re
import sys

ENTRY = re.compile(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
                   r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def main():
    report = sys.argv[1]
    text = open(report).read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"{report}: {text.count('violation type:')} entries, {len(entries)} read")
    run = f" (run {sys.argv[2]})" if len(sys.argv) > 2 else ""
    print(f"Summary of {report}{run}, written by scripts/router_report_summary.py.\n")
    print(f"violations: {len(entries)}")
    kinds = collections.Counter((e[0], e[6]) for e in entries)
    for (kind, layer), count in sorted(kinds.items()):
        print(f"{kind:15s} {layer:5s} {count}")
    nets = collections.Counter(s for e in entries for s in e[1].split() if s.startswith("net:"))
    print("\nentries naming each net:")
    for net, count in nets.most_common():
        print(f"{count:4d} {net}")
    if entries:
        xs = [float(e[2]) for e in entries]
        ys = [float(e[3]) for e in entries]
        print(f"\nx from {min(xs):.1f} to {max(xs):.1f} um, y from {min(ys):.1f} to {max(ys):.1f} um")


if __name__ == "__main__":
    main()
