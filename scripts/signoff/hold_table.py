import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--census", type=pathlib.Path, required=True)
parser.add_argument("--hold", type=pathlib.Path, nargs="+", required=True)
arguments = parser.parse_args()

missing = []
buffers = {}
for level in ("channel_port", "honolulu_tme"):
    census = arguments.census / level / "hold_classes.tsv"
    if not census.exists():
        missing.append(census)
        continue
    for line in census.read_text().splitlines():
        path_class, count, area = line.split("\t")
        buffers[level, path_class] = (int(count), float(area))

rows = []
for hold_file in arguments.hold:
    if not hold_file.exists():
        missing.append(hold_file)
        continue
    for line in hold_file.read_text().splitlines():
        level, mode, corner, path_class, slack, endpoint = line.split("\t")
        rows.append((level, mode, corner, path_class, slack, endpoint))

# HOLD SUMMARY
print("hold summary: worst hold slack by path class, and the hold buffers of each class at the level")
header = ("level", "mode", "corner", "class", "worst ps", "buffers", "area um2", "worst endpoint")
print("%-13s %-5s %-6s %-8s %9s %7s %9s  %s" % header)
for level, mode, corner, path_class, slack, endpoint in rows:
    count, area = buffers.get((level, path_class), ("", ""))
    area_text = "%.2f" % area if area != "" else ""
    print("%-13s %-5s %-6s %-8s %9s %7s %9s  %s" % (level, mode, corner, path_class, slack, count, area_text, endpoint))
for level in ("channel_port", "honolulu_tme"):
    if (level, "internal") in buffers:
        count, area = buffers[level, "internal"]
        print("%s: %d hold buffers of %.2f um2 lie only on paths between the level's own registers" % (level, count, area))
for level in ("channel_port", "honolulu_tme"):
    split = arguments.census / level / "hold_ports.tsv"
    if not split.exists():
        missing.append(split)
        continue
    for line in split.read_text().splitlines():
        groups, count, area = line.split("\t")
        print("%s: %s boundary hold buffers of %s um2 on paths with %s" % (level, count, area, groups))
for path in missing:
    print("MISS no result in %s, whose session failed" % path)
sys.exit(1 if missing or not rows else 0)
