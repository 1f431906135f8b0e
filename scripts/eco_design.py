import json
import sys

design = json.load(open(sys.argv[1]))
source = sys.argv[2].rstrip("/")


def moved(path):
    return f"{source}/{path}" if path.split("/")[0] in ("rtl", "tb", "sim") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
