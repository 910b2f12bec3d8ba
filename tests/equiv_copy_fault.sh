#!/bin/bash
# The top's proof against a routed top with one copied clock gate's enable tied off.
# The fault is planted in the netlist written from the routed database (link 2's
# candidate); link 1 is left as it was proved. make equiv-top-judge has to fail, with
# link 1 still equivalent, link 2 not, and link 2's diagnosis naming the planted gate.
set -uo pipefail
cd "$(dirname "$0")/.."
good=$(readlink -f build)/equiv/fex_cluster
work=$(readlink -f build)/equiv/fex_cluster_copy_fault

echo "equiv copy fault: proving the top"
if ! make --no-print-directory equiv-top; then
  echo "equiv copy fault: the top does not pass, so no fault can be judged"
  exit 1
fi

rm -rf $work
mkdir -p $work/placed $work/routed
cp -r $good/placed/in $good/placed/job.yaml $work/placed/
cp -r $good/routed/in $good/routed/job.yaml $work/routed/
gate=$(python3 - $work/routed/in/routed.v <<'PY'
import re
import sys

path = sys.argv[1]
text = open(path).read()
# A copy that the tree builder made of a library clock gate
match = re.search(r"^ (ICGx\w+) (clone_\S+) \(\.ENA\(([^()]*)\)", text, re.M)
if not match:
    sys.exit("equiv copy fault: the routed top has no copied clock gate")
text = text[:match.start(3)] + "1'b0" + text[match.end(3):]
open(path, "w").write(text)
print(match.group(2))
print(f"equiv copy fault: tied the enable of {match.group(2)}, a {match.group(1)}, to 0 (was {match.group(3)})",
      file=sys.stderr)
PY
) || exit 1

if make --no-print-directory equiv-top-judge TOP_EQUIV_ROOT=$work; then
  echo "equiv copy fault: not caught"
  exit 1
fi
placed=$(cat $work/placed/outcome 2>/dev/null || echo none)
routed=$(cat $work/routed/outcome 2>/dev/null || echo none)
if [ "$placed" != equivalent ]; then
  echo "equiv copy fault: link 1 did not stay equivalent ($placed), so the catch is not the fault's"
  exit 1
fi
if [ "$routed" = equivalent ] || [ "$routed" = none ]; then
  echo "equiv copy fault: link 2 ended as $routed"
  exit 1
fi
if ! grep -qx "$gate" $work/routed/suspects; then
  echo "equiv copy fault: link 2 ended as $routed, but its diagnosis does not name $gate"
  exit 1
fi
echo "equiv copy fault: caught (link 2 $routed, its diagnosis names $gate)"
