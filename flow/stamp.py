#!/usr/bin/env python3
# ==========================================================================
# stamp.py: content hash of a stage's inputs
# ==========================================================================

import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()

for name in sorted(set(sys.argv[2:])):
    digest.update(name.encode())
    digest.update(pathlib.Path(name).read_bytes())

text = digest.hexdigest() + "\n"

# The stamp keeps its date while the content is unchanged, so make judges
# the stage by content and not by the dates of a fresh checkout.
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
