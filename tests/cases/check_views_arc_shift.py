"""Bad input for check_views: the views with the FF model's clock-to-output arc of ahb_hrdata[0] 50 ps early."""
import os
import re
import sys

source, target = sys.argv[1:3]
top = os.environ.get("TOP", "todorokite_trs")
pin = "ahb_hrdata[0]"
shift = -50.0
model = f"{top}_ff.lib"
os.makedirs(target, exist_ok=True)

# Every other view is linked unchanged
for name in os.listdir(source):
    path = os.path.join(source, name)
    if os.path.isfile(path) and name != model:
        link = os.path.join(target, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.realpath(path), link)

with open(os.path.join(source, model)) as file:
    lines = file.read().splitlines()

# The pin's group by brace depth, then its rising_edge arc's delay tables, not its transitions
start = next((number for number, line in enumerate(lines) if re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', line)), None)
if start is None:
    print(f"no pin {pin} in {model}")
    sys.exit(1)
depth = 0
arc = None
table = False
shifted = 0
for number in range(start, len(lines)):
    line = lines[number]
    if re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line):
        arc = depth
    if arc is not None and re.match(r"\s*cell_(rise|fall)\s*\(", line):
        table = True
    if table and re.match(r"\s*values\s*\(", line):
        lines[number] = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda value: f"{float(value.group()) + shift:.5f}", line)
        shifted += 1
        table = False
    depth += line.count("{") - line.count("}")
    if arc is not None and depth < arc:
        arc = None
    if depth == 0:
        break
if shifted != 2:
    print(f"expected the rise and fall delay tables of {pin}'s clock-to-output arc, shifted {shifted}")
    sys.exit(1)
with open(os.path.join(target, model), "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"{pin} clock-to-output shifted by {shift:+g} ps in {target}/{model}")
