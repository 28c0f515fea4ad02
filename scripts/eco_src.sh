#!/bin/bash
# Builds the patched copy of the design for an ECO: rtl/, tb/ and design.json are copied under OUT/src, each
# patch is applied there with no fuzz and no offset, and OUT/design.json names the patched files from the
# project's root. rtl/ and tb/ themselves are never edited.
# usage: scripts/eco_src.sh OUT PATCH...
set -euo pipefail
out=$1
shift
[ $# -gt 0 ] || { echo "eco_src: no patch given"; exit 1; }
rm -rf "$out/src.new"
mkdir -p "$out/src.new"
cp -r rtl tb design.json "$out/src.new/"
for p in "$@"; do
    if ! log=$(patch -p1 -F0 -N --no-backup-if-mismatch -r - -d "$out/src.new" < "$p" 2>&1); then
        echo "$log"
        echo "eco_src: $p does not apply"
        exit 1
    fi
    echo "$log"
    if grep -q -E -i "offset|fuzz|reversed|already applied" <<< "$log"; then
        echo "eco_src: $p applies only with an offset or fuzz"
        exit 1
    fi
done
rm -rf "$out/src"
mv "$out/src.new" "$out/src"
# the patched design names its files from the project's root
rel=$(realpath -s --relative-to=. "$out/src")
python3 - "$out/src/design.json" "$out/design.json" "$rel" <<'PY'
import json, sys
source, target, prefix = sys.argv[1:]
design = json.load(open(source))
fix = lambda names: [f"{prefix}/{name}" for name in names]
design["files"] = fix(design["files"])
design["bench"]["files"] = fix(design["bench"]["files"])
design["model"] = f"{prefix}/{design['model']}"
json.dump(design, open(target, "w"), indent=2)
PY
echo "eco_src: $# patch(es) applied in $out/src"
