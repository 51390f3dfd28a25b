"""Point a patched copy of design.json at the patched sources beside it."""

import json
import sys
from pathlib import Path

source = Path(sys.argv[1])
design_file = source / "design.json"
design = json.loads(design_file.read_text())

# Prefix the files that the copy holds
def local(path):
    return str(source / path) if (source / path).exists() else path

design["files"] = [local(path) for path in design["files"]]
design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]
missing = [path for path in design["files"] + design["bench"]["files"] if not Path(path).exists()]
if missing:
    sys.exit(f"eco_design: missing sources {missing}")

design_file.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: {design_file} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files")
