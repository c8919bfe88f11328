"""Draw the global router's congestion report as a map of overflow per bin, or the detailed
router's violation report as a map of markers per bin."""
import argparse
import re
import struct
import zlib
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("output")
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--bin", type=float, default=20.0, help="bin size in um")
args = parser.parse_args()

columns = int(args.width / args.bin) + 1
rows = int(args.height / args.bin) + 1
overflow = [[0] * columns for _ in range(rows)]
units = Counter()
edges = 0
amount = 0
srcs = ""
box_pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
with open(args.report) as report:
    for line in report:
        if line.startswith("violation type:"):
            amount = 1
        elif "srcs:" in line:
            srcs = line
        elif "overflow:" in line:
            amount = int(re.search(r"overflow:(\d+)", line).group(1))
        elif line.lstrip().startswith("bbox"):
            x0, y0, x1, y1 = map(float, box_pattern.search(line).groups())
            overflow[int((y0 + y1) / 2 / args.bin)][int((x0 + x1) / 2 / args.bin)] += amount
            edges += 1
            for name in re.findall(r"net:(\S+)", srcs):
                parts = name.split("/")
                unit = parts[1] if parts[0] == "u_engine" and len(parts) > 2 else parts[0] if len(parts) > 1 else "top level"
                units[unit] += amount
if edges == 0:
    raise SystemExit("congestion_map: no congested edge or marker read from " + args.report)

total = sum(map(sum, overflow))
print(f"congestion_map: {edges} boxes read, {total} in all")
for unit, share in units.most_common(12):
    print(f"  {unit:30s} {share:9d}")

# colour from yellow (little) to red (the 95th percentile and above)
values = sorted(value for row in overflow for value in row if value)
top = max(values[int(0.95 * (len(values) - 1))], 1)
pixel = 4
lines = []
for row in reversed(overflow):
    line = bytearray()
    for value in row:
        if value == 0:
            rgb = (255, 255, 255)
        else:
            level = min(value / top, 1.0)
            rgb = (255, int(220 * (1 - level)), 0)
        line += bytes(rgb) * pixel
    lines += [line] * pixel
raw = b"".join(b"\x00" + bytes(line) for line in lines)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(args.output, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns * pixel, rows * pixel, 8, 2, 0, 0, 0))
               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
