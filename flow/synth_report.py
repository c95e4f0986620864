import re
import sys
from collections import Counter
from pathlib import Path

folder, lib_folder = Path(sys.argv[1]), Path(sys.argv[2])
area = {}
for lib in lib_folder.glob("*_SS_*.lib"):
    for name, value in re.findall(r"cell\s*\(\s*(\w+)\s*\)\s*\{\s*area\s*:\s*([\d.]+)", lib.read_text()):
        area[name] = float(value)

counts = Counter()
for line in (folder / "stat.txt").read_text().splitlines():
    if match := re.match(r"\s+(\d+)\s+\S+\s+(\w+)$", line):
        counts[match[2]] += int(match[1])

cells = {name: count for name, count in counts.items() if "_ASAP7_" in name}
macros = {name: count for name, count in counts.items() if name.startswith("fakeram")}
vt = Counter()
for name, count in cells.items():
    vt[name.rsplit("_", 1)[1]] += count
total = sum(cells.values())
flops = sum(count for name, count in cells.items() if name.startswith(("DFF", "SDF")))
gates = sum(count for name, count in cells.items() if name.startswith("ICG"))

print(f"standard cells   {total}")
print(f"cell area um2    {sum(area[name] * count for name, count in cells.items()):.1f}")
print(f"flops            {flops}")
print(f"clock gates      {gates}")
print("macros           " + ", ".join(f"{count} {name}" for name, count in sorted(macros.items())))
print("threshold mix    " + ", ".join(f"{tag}VT {100 * vt[tag] / total:.1f}%" for tag in ("L", "R", "SL")))
