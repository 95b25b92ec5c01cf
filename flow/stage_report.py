"""Short report of one flow stage: its own figures, run time and peak memory."""
import pathlib
import re
import sys

stage = sys.argv[1]
folder = pathlib.Path(sys.argv[2])
lines = [f"stage {stage}"]

# Cell count and area from the Yosys statistics
if stage == "synth":
    stat = (folder / "synth_stat.txt").read_text()
    rows = [row for row in re.findall(r"^\s*(\d+)\s+([\d.E+]+)\s+(\w+)\s*$", stat, re.M) if row[2] != "cells"]
    macros = [(int(n), float(a)) for n, a, cell in rows if cell.startswith("fakeregfile")]
    cells = sum(int(n) for n, a, cell in rows) - sum(n for n, a in macros)
    area = sum(float(a) for n, a, cell in rows) - sum(a for n, a in macros)
    flops = sum(int(n) for n, a, cell in rows if cell.startswith("DFF"))
    gates = sum(int(n) for n, a, cell in rows if cell.startswith("ICG"))
    lines.append(f"standard_cells {cells}")
    lines.append(f"standard_cell_area_um2 {area:.1f}")
    lines.append(f"flops {flops}")
    lines.append(f"clock_gates {gates}")
    lines.append(f"macros {sum(n for n, a in macros)} ({sum(a for n, a in macros):.1f} um2 by Liberty)")

# Figures written by the OpenROAD scripts
metrics = folder / "metrics.txt"
if metrics.exists():
    lines += metrics.read_text().splitlines()

# The final stage counts its fill cells among the cells
if stage == "final":
    figures = dict(line.split(" ", 1) for line in lines[1:])
    if "cells" in figures and "fill_cells" in figures:
        lines.append(f"cells_without_fill {int(figures['cells']) - int(figures['fill_cells'])}")

# Wall time and peak memory of every tool run in the stage
seconds = 0.0
peak_kb = 0
for record in sorted(folder.glob("time*.txt")):
    text = record.read_text()
    wall = re.search(r"Elapsed \(wall clock\) time.*: (?:(\d+):)?(\d+):([\d.]+)", text)
    if wall:
        hours, minutes, secs = wall.groups()
        seconds += int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
    rss = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if rss:
        peak_kb = max(peak_kb, int(rss.group(1)))
lines.append(f"run_time_s {seconds:.0f}")
lines.append(f"peak_memory_mb {peak_kb / 1024:.0f}")
print("\n".join(lines))
