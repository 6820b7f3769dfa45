#!/usr/bin/env python3
# ==========================================================================
# stamp.py: content hash of a stage's inputs
# ==========================================================================

import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()

# A settings file named as FILE#A,B counts only its preamble and the
# sections titled A and B, so a change to one stage's settings leaves the
# earlier stages alone.
def sections(path, titles):
    lines = pathlib.Path(path).read_text().splitlines(keepends=True)
    kept = []
    title = ""
    for number, line in enumerate(lines):
        ruled = number + 2 < len(lines) and line.startswith("# ---") and lines[number + 2].startswith("# ---")
        if ruled:
            title = lines[number + 1][2:].strip()
        if title == "" or title in titles:
            kept.append(line)
    missing = set(titles) - {line[2:].strip() for line in lines if line.startswith("# ")}
    if missing:
        sys.exit(f"stamp: {path} has no section {', '.join(sorted(missing))}")
    return "".join(kept).encode()


for name in sorted(set(sys.argv[2:])):
    digest.update(name.encode())
    if "#" in name:
        path, titles = name.split("#", 1)
        digest.update(sections(path, titles.split(",")))
    else:
        digest.update(pathlib.Path(name).read_bytes())

text = digest.hexdigest() + "\n"

# The stamp keeps its date while the content is unchanged, so make judges
# the stage by content and not by the dates of a fresh checkout.
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
