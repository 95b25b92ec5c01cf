"""Bad input for check_views: the views with the LEF pin hit_valid renamed to hit_valid_renamed."""
import os
import re
import sys

source, target = sys.argv[1:3]
top = os.environ.get("TOP", "todorokite_trs")
os.makedirs(target, exist_ok=True)

# Every other view is linked unchanged
for name in os.listdir(source):
    path = os.path.join(source, name)
    if os.path.isfile(path) and name != f"{top}.lef":
        link = os.path.join(target, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.realpath(path), link)

with open(os.path.join(source, f"{top}.lef")) as file:
    text = file.read()
text, count = re.subn(r"^(\s*(?:PIN|END)\s+)hit_valid\s*$", r"\1hit_valid_renamed", text, flags=re.M)
if count != 2:
    print(f"expected PIN and END of hit_valid in the LEF, found {count} lines")
    sys.exit(1)
with open(os.path.join(target, f"{top}.lef"), "w") as file:
    file.write(text)
print(f"hit_valid renamed in {target}/{top}.lef")
