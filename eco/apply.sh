#!/usr/bin/env bash
# Patched copy of the frozen sources: rtl/, tb/ and design.json with an ECO patch applied, and the file lists of
# design.json pointing into the copy. A file in the copy is rewritten only when its content changes.
#
#   eco/apply.sh PATCH OUT
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$1
out=$2
[ -f "$patch_file" ] || { echo "apply: no patch $patch_file" >&2; exit 1; }
command -v patch >/dev/null || { echo "apply: patch not found" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r rtl tb design.json "$work/"
patch -p1 -d "$work" --forward --no-backup-if-mismatch -r - < "$patch_file" > "$work/patch.log" \
  || { cat "$work/patch.log" >&2; echo "apply: $patch_file does not apply" >&2; exit 1; }
rm "$work/patch.log"

python3 - "$work/design.json" "$out" <<'PY'
import json, sys
path, out = sys.argv[1:]
design = json.load(open(path))
design["files"] = [out + "/" + name for name in design["files"]]
design["bench"]["files"] = [out + "/" + name for name in design["bench"]["files"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY

mkdir -p "$out"
(cd "$work" && find . -type f) | sort | while read -r name; do
  mkdir -p "$out/$(dirname "$name")"
  cmp -s "$work/$name" "$out/$name" || cp "$work/$name" "$out/$name"
done
(cd "$out" && find . -type f) | sort | while read -r name; do
  [ -f "$work/$name" ] || rm "$out/$name"
done
echo "apply: $patch_file applied in $out"
