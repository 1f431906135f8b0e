import json
import sys

report = json.load(open(sys.argv[1]))
layers = sys.argv[2:]
frozen = report.get("checks", {}).get("frozen")
if frozen is None:
    sys.exit("frozen_layers: the report has no frozen check")

# ITEMS BY LAYER
status = {}
for item in frozen.get("items", []):
    print(f"frozen_layers: item {item['name']} {item['status']}: {item.get('text', '')}")
    for layer in layers:
        if item["name"].split("/")[-1] == layer or item["name"] == f"layers/{layer}":
            status[layer] = item["status"]
missing = [layer for layer in layers if layer not in status]
if missing:
    sys.exit(f"frozen_layers: no item for {' '.join(missing)}")
changed = [layer for layer in layers if status[layer] != "pass"]
kept = [layer for layer in layers if status[layer] == "pass"]
print(f"frozen_layers: unchanged {' '.join(kept)}")
print(f"frozen_layers: changed {' '.join(changed) if changed else 'none'}")
