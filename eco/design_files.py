import json
import sys

root = sys.argv[1]
for name in sys.argv[2:]:
    with open(name) as handle:
        design = json.load(handle)
    design["files"] = [f"{root}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{root}/{path}" for path in design["bench"]["files"]]
    design["model"] = f"{root}/{design['model']}"
    with open(f"{root}/{name}", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
