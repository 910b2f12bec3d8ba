#!/bin/bash
# Model comparison against damaged models
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/model_compare_fault
model=${MODEL_LIB:-build/cluster_model/fex_cluster.ss.lib}
rm -rf $work
mkdir -p $work
status=0

if [ ! -r "$model" ]; then
  echo "model_compare_fault: cannot read $model"
  exit 1
fi

# Expect the comparison to fail with a line that matches the given pattern
expect_fail() {
  local name=$1 pattern=$2
  echo "fault $name: running"
  if MODEL_LIB=$work/$name.lib OUT_DIR=$work/$name bash scripts/model_compare.sh > $work/$name.log 2>&1; then
    echo "fault $name: not caught"
    status=1
  elif grep -Eq -- "$pattern" $work/$name.log && grep -q "^MODEL COMPARE FAIL$" $work/$name.log; then
    echo "fault $name: caught, $(grep -Em1 -- "$pattern" $work/$name.log)"
  else
    echo "fault $name: check failed without a line matching '$pattern'"
    status=1
  fi
}

# Damage a copy of the model: add ps to one pin's arcs of one type, or drop the pin
damage() {
  python3 - "$model" "$@" <<'PYTHON'
import re
import sys

source, target, pin, action = sys.argv[1:5]
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
depth = 0
end = text.index("{", start)
while True:
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
    end += 1
group = text[start:end + 1]
if action == "remove":
    damaged = ""
else:
    timing_type, added = action.split("+")
    parts = re.split(r"(timing\(\) \{)", group)
    changed = 0
    for index in range(2, len(parts), 2):
        if re.search(rf"timing_type : {timing_type};", parts[index]):
            parts[index] = re.sub(r'values\(([^)]*)\)', lambda match: "values(" + re.sub(
                r"-?[0-9.]+(?:e[-+]?[0-9]+)?", lambda number: f"{float(number.group(0)) + float(added):g}",
                match.group(1)) + ")", parts[index])
            changed += 1
    if changed == 0:
        sys.exit(f"{pin} has no {timing_type} arc")
    damaged = "".join(parts)
open(target, "w").write(text[:start] + damaged + text[end + 1:])
PYTHON
}

# Make one input's setup 50 ps longer
damage $work/slow_setup.lib "wb_data[7]" setup_rising+50 || exit 1
expect_fail slow_setup 'wb_data\[7\] differs by -(4[5-9]|5[0-5])\.[0-9]+ ps in setup'

# Drop one output
damage $work/missing_port.lib "sch_op[9]" remove || exit 1
expect_fail missing_port 'sch_op\[9\] is missing'

exit $status
