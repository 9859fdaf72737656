#!/usr/bin/env bash
# Patched copy of the frozen sources: rtl/, tb/, constraints/, design.json and the flow's SDC with the patches
# applied in order. The file lists of design.json and the constraints that the flow's SDC reads point into the
# copy. A file in the copy is rewritten only when its content changes.
#
#   eco/apply.sh OUT PATCH...
set -euo pipefail
cd "$(dirname "$0")/.."

[ $# -ge 2 ] || { echo "usage: eco/apply.sh OUT PATCH..." >&2; exit 1; }
out=$1
shift
command -v patch >/dev/null || { echo "apply: patch not found" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/flow"
cp -r rtl tb constraints design.json "$work/"
cp flow/flow.sdc "$work/flow/"
for patch_file in "$@"; do
  [ -f "$patch_file" ] || { echo "apply: no patch $patch_file" >&2; exit 1; }
  patch -p1 -d "$work" --forward --no-backup-if-mismatch -r - < "$patch_file" > "$work/patch.log" \
    || { cat "$work/patch.log" >&2; echo "apply: $patch_file does not apply" >&2; exit 1; }
  rm "$work/patch.log"
done

python3 - "$work" "$out" <<'PY'
import json, os, sys
work, out = sys.argv[1:]
path = os.path.join(work, "design.json")
design = json.load(open(path))
design["files"] = [out + "/" + name for name in design["files"]]
design["bench"]["files"] = [out + "/" + name for name in design["bench"]["files"]]
design["flow"]["sdc"] = [out + "/" + name for name in design["flow"]["sdc"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# The flow copies its SDC into the results and sources it from there, so the copy names its constraints by an
# absolute path.
path = os.path.join(work, "flow", "flow.sdc")
text = open(path).read()
frozen = "$::env(TGR_ROOT)/constraints/common.sdc"
if text.count(frozen) != 1:
    sys.exit("apply: flow/flow.sdc does not source " + frozen + " exactly once")
text = text.replace(frozen, os.path.abspath(os.path.join(out, "constraints", "common.sdc")))
open(path, "w").write(text)
PY

mkdir -p "$out"
(cd "$work" && find . -type f) | sort | while read -r name; do
  mkdir -p "$out/$(dirname "$name")"
  cmp -s "$work/$name" "$out/$name" || cp "$work/$name" "$out/$name"
done
(cd "$out" && find . -type f) | sort | while read -r name; do
  [ -f "$work/$name" ] || rm "$out/$name"
done
echo "apply: $* applied in $out"
