import re
import sys

# Drops every timing group of the scan_in pins from a timing model, which
# leaves the scan inputs without setup and hold.
source, target = sys.argv[1:3]
lines = open(source).read().split("\n")
kept = []
pin = ""
depth = 0
dropped = 0
for line in lines:
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    if depth == 0 and pin.startswith("scan_in[") and re.match(r"\s*timing\(\)\s*\{", line):
        depth = 1
        dropped += 1
        continue
    if depth > 0:
        depth += line.count("{") - line.count("}")
        continue
    kept.append(line)
print("shift_model_without_scan_in: %d timing groups dropped" % dropped)
open(target, "w").write("\n".join(kept))
