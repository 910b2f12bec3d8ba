#!/bin/bash
# Equivalence check against a damaged netlist
set -uo pipefail
cd "$(dirname "$0")/.."
level=${1:-lane}
case $level in
  lane)
    target=equiv-lane
    good=build/fex_lane/equiv
    work=build/fex_lane/equiv_fault
    ;;
  top)
    # Link 1 of the top's proof: the RTL against the placed netlist
    target=equiv-top
    good=build/equiv/fex_cluster/placed
    work=build/equiv/fex_cluster_fault
    ;;
  *)
    echo "equiv fault: unknown level $level (lane or top; tests/equiv_copy_fault.sh plants a fault in link 2)"
    exit 1
    ;;
esac

# Prove the good netlist first
echo "equiv fault: proving the $level netlist"
if ! make --no-print-directory $target; then
  echo "equiv fault: the $level netlist does not pass, so no fault can be judged"
  exit 1
fi

# Copy the job and swap the first and last inputs of one gate
rm -rf $work
mkdir -p $work
cp -r $good/in $good/job.yaml $work/
python3 - $work/in/netlist.v $level <<'PY'
import re
import sys

path = sys.argv[1]
level = sys.argv[2]
text = open(path).read()
pattern = re.compile(r"^ (A[OI]+21x\w+|OA[I]?21x\w+) (\S+) \((.*?)\);", re.M | re.S)
candidates = list(pattern.finditer(text))

# At the top, take a gate that feeds a scoreboard register
if level == "top":
    cell = re.compile(r"^ (\S+) (\S+) +\((.*?)\);", re.M | re.S)
    driven = set()
    for match in cell.finditer(text):
        name = match.group(2)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if name.startswith("\\u_scoreboard.") and "D" in pins:
            driven.add(pins["D"])
    outputs = lambda match: dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))).get("Y")
    candidates = [match for match in candidates if outputs(match) in driven]

for match in candidates:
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
