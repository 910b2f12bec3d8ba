#!/bin/bash
# Equivalence check against a damaged netlist
set -uo pipefail
cd "$(dirname "$0")/.."
good=build/fex_lane/equiv
work=build/fex_lane/equiv_fault

# Prove the placed tile first
echo "equiv fault: proving the placed tile"
if ! make --no-print-directory equiv-lane; then
  echo "equiv fault: the placed tile does not pass, so no fault can be judged"
  exit 1
fi

# Copy the job and swap the first and last inputs of one gate
rm -rf $work
mkdir -p $work
cp -r $good/in $good/job.yaml $work/
python3 - $work/in/netlist.v <<'PY'
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"^ (A[OI]+21x\w+|OA[I]?21x\w+) (\S+) \((.*?)\);", re.M | re.S)
for match in pattern.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    if "A1" in pins and "B" in pins and pins["A1"] != pins["B"] and "'" not in pins["A1"] + pins["B"]:
        body = match.group(3)
        body = body.replace(f".A1({pins['A1']})", ".A1(@first@)").replace(f".B({pins['B']})", f".B({pins['A1']})")
        body = body.replace(".A1(@first@)", f".A1({pins['B']})")
        text = text[:match.start(3)] + body + text[match.end(3):]
        open(path, "w").write(text)
        print(f"equiv fault: swapped A1 ({pins['A1']}) and B ({pins['B']}) of {match.group(2)}, a {match.group(1)}")
        break
else:
    sys.exit("equiv fault: no gate to damage")
PY
[ $? -eq 0 ] || exit 1

# Expect the check to find a difference
if make --no-print-directory equiv-run EQUIV_FOLDER=$work; then
  echo "equiv fault: not caught"
  exit 1
fi
outcome=$(cat $work/outcome 2>/dev/null || echo none)
if [ "$outcome" = different ]; then
  echo "equiv fault: caught"
  exit 0
fi
echo "equiv fault: the check ended without a difference ($outcome)"
exit 1
