import json
import shutil
import sys
from pathlib import Path

# The copy's design files name its own sources, from the project's root, and
# the top's RTL files are also gathered in one folder for the four-state
# bench, which takes altered files from there by name.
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
    if name == "design.json":
        folder = Path(root) / "bench_rtl"
        folder.mkdir(exist_ok=True)
        for path in design["files"]:
            shutil.copy(path, folder)
