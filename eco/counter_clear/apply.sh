#!/usr/bin/env bash
# Usage: eco/counter_clear/apply.sh DEST
# The patched copy for ECO 1 (statistics counters cleared by write). The copy's
# design.json names files inside DEST, and its bench runs read their cases from
# DEST/tests/cases; the project's own files are left as they are.
set -euo pipefail
cd "$(dirname "$0")/../.."
DEST=${1:?usage: apply.sh DEST}
HERE=eco/counter_clear

rm -rf "$DEST"
mkdir -p "$DEST"
cp -r rtl tb model tests design.json "$DEST"/
mkdir -p "$DEST/doc" && cp doc/plan.rst "$DEST/doc/"
rm -rf "$DEST"/model/__pycache__
patch -s -p1 -d "$DEST" --no-backup-if-mismatch <"$HERE/rtl.patch"
patch -s -p1 -d "$DEST" --no-backup-if-mismatch <"$HERE/test.patch"

# The new run's case data comes from the patched case generator.
python3 "$DEST/tests/gen_cases.py" counters >/dev/null
python3 - "$DEST" <<'PY'
import json, sys
dest = sys.argv[1].rstrip('/')
path = f"{dest}/design.json"
design = json.load(open(path))
prefix = lambda p: f"{dest}/{p}"
design["files"] = [prefix(p) for p in design["files"]]
bench = design["bench"]
bench["files"] = [prefix(p) for p in bench["files"]]
bench["data"] = [prefix(p) for p in bench["data"]]
bench["plusargs"] = [f"{p} +cases={dest}/tests/cases" for p in bench["plusargs"]]
design["spec"] = prefix(design["spec"])
design["model"] = prefix(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY
echo "patched copy in $DEST"
