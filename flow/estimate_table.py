import csv
import statistics
import sys


def read(path):
    with open(path) as stream:
        return {row["net"]: row for row in csv.DictReader(stream, delimiter="\t")}


estimate = read(sys.argv[1])
extracted = read(sys.argv[2])
missing = set(estimate) ^ set(extracted)
if missing:
    sys.exit(f"Error: {len(missing)} nets in only one of the two tables")

# Bins by class and pin span
bins = {}
for name, row in estimate.items():
    span = float(row["span_um"])
    if row["class"] == "clock":
        key = "clock"
    else:
        edges = [20, 50, 100, 200, 400, 10000]
        low = max(edge for edge in [0] + edges if edge <= span)
        high = min(edge for edge in edges if edge > span)
        key = f"signal {low}-{high} um" if high < 10000 else f"signal over {low} um"
    bins.setdefault(key, []).append(name)

print("group\tnets\twire_est_ps\twire_ext_ps\tstage_est_ps\tstage_ext_ps\tstage_ratio\twithin_10pct")
for key in sorted(bins, key=lambda k: (k != "clock", float(k.split()[1].split("-")[0]) if k[0] == "s" and k.split()[1][0].isdigit() else 1e9)):
    names = bins[key]
    wire_est = statistics.median(float(estimate[n]["wire_ps"]) for n in names)
    wire_ext = statistics.median(float(extracted[n]["wire_ps"]) for n in names)
    stage_est = [float(estimate[n]["stage_ps"]) for n in names]
    stage_ext = [float(extracted[n]["stage_ps"]) for n in names]
    ratios = [b / a for a, b in zip(stage_est, stage_ext) if a > 1.0]
    within = sum(1 for r in ratios if 0.9 <= r <= 1.1) / max(len(ratios), 1)
    print(f"{key}\t{len(names)}\t{wire_est:.1f}\t{wire_ext:.1f}\t{statistics.median(stage_est):.1f}\t"
          f"{statistics.median(stage_ext):.1f}\t{statistics.median(ratios):.2f}\t{100 * within:.0f}%")

# Clock arrival at the clock nets' drivers
clock = bins.get("clock", [])
if clock:
    late = [float(extracted[n]["driver_ps"]) - float(estimate[n]["driver_ps"]) for n in clock]
    print(f"clock driver arrival, extracted less estimated: median {statistics.median(late):.1f} ps, "
          f"max {max(late):.1f} ps, min {min(late):.1f} ps")
