#!/bin/bash
# Reset check against an RTL copy with one reset removed
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/xcheck_fault
rm -rf $work
mkdir -p $work

# Pass the RTL first
echo "xcheck fault: running the RTL"
if ! bash scripts/xcheck.sh --levels rtl --work $work/good > $work/good.log 2>&1; then
  tail -5 $work/good.log
  echo "xcheck fault: the RTL fails, so no fault can be judged"
  echo "xcheck fault: FAIL"
  exit 1
fi
echo "xcheck fault: RTL passes"

# Drop the reset of the scheduler output's valid register
cp -r rtl $work/rtl
python3 - $work/rtl/fex_sched_out.sv <<'PY' || { echo "xcheck fault: FAIL"; exit 1; }
import sys

path = sys.argv[1]
text = open(path).read()
reset = "      if (!rst_n || flush) begin\n        output_valid <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit("xcheck fault: no output_valid reset to remove")
text = text.replace(reset, "      if (!rst_n || flush) begin\n")
open(path, "w").write(text)
print("xcheck fault: output_valid in fex_sched_out keeps its value in reset")
PY

# Expect unknown scheduler valids
if bash scripts/xcheck.sh --levels rtl --rtl-dir $work/rtl --work $work/bad > $work/bad.log 2>&1; then
  echo "xcheck fault: missing reset not caught"
  echo "xcheck fault: FAIL"
  exit 1
fi
grep "^xcheck: sch_valid\|unknown$\|^xcheck: FAIL" $work/bad.log
if grep -q "^xcheck: sch_valid is" $work/bad.log; then
  echo "xcheck fault: PASS, missing reset caught"
  exit 0
fi
echo "xcheck fault: FAIL, the check failed for another reason"
exit 1
