import hashlib
import os
import sys

out, commit, tree = sys.argv[1:4]
views = sys.argv[4:]
if not views:
    sys.exit("manifest: no views given")

kinds = {".gds": "GDS", ".lef": "LEF", ".lib": "Liberty", ".v": "netlist", ".spef": "SPEF", ".sdc": "SDC", ".csv": "spare list"}
rows = []
for path in views:
    level = os.path.basename(os.path.dirname(path))
    name, extension = os.path.splitext(os.path.basename(path))
    if extension not in kinds or not name.startswith(level):
        sys.exit(f"manifest: {path} is no view of a level")
    suffix = name[len(level):].lstrip("_")
    corner = suffix if suffix in ("slow", "typ", "fast") else "-"
    mode = suffix if suffix in ("func", "shift") else "-"
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 20), b""):
            digest.update(block)
    rows.append((level, f"{level}/{name}{extension}", kinds[extension], corner, mode, digest.hexdigest()))

header = ("level", "file", "view", "corner", "mode", "sha256")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
with open(out, "w") as manifest:
    manifest.write(f"Hand-off views of the routed layouts, made at commit {commit} ({tree}).\n")
    manifest.write("Each SDC is resolved at the slow, typ and fast corners together.\n\n")
    for row in [header] + sorted(rows):
        manifest.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
print(f"manifest: {out}, {len(rows)} views")
