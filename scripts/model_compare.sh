#!/bin/bash
# Cluster timing model against flat timing
set -uo pipefail
cd "$(dirname "$0")/.."

timer=${TIMER:-sta}
threads=${THREADS:-4}
out=${OUT_DIR:-build/model_compare}
tolerance=${TOLERANCE_PS:-5}
export CORNER=${CORNER:-SS}
corner=$(echo "$CORNER" | tr A-Z a-z)
export MODEL_LIB=${MODEL_LIB:-build/cluster_model/fex_cluster.$corner.lib}
export MODEL_LEF=${MODEL_LEF:-build/cluster_model/fex_cluster.lef}
export TOP_NETLIST=${TOP_NETLIST:-build/fex_cluster/final.v}
export TOP_SPEF=${TOP_SPEF:-build/fex_cluster/final.spef}
export LANE_NETLIST=${LANE_NETLIST:-build/fex_lane/final.v}
export LANE_SPEF=${LANE_SPEF:-build/fex_lane/final.spef}
libraries_name=LIBS_$CORNER
export LIBERTY_FILES=${!libraries_name:-}
export LEF_FILES="${TECH_LEF:-} ${CELL_LEFS:-}"
export OUT_DIR=$out

fail() {
  echo "model_compare: $1"
  echo "MODEL COMPARE FAIL"
  exit 1
}

# Stop at the first missing input
if ! command -v "$timer" > /dev/null; then
  fail "no timer '$timer'"
fi
if [ -z "$LIBERTY_FILES" ]; then
  fail "no Liberty files for $CORNER in \$$libraries_name"
fi
for path in "$MODEL_LIB" "$MODEL_LEF" "$TOP_NETLIST" "$TOP_SPEF" "$LANE_NETLIST" "$LANE_SPEF"; do
  if [ ! -r "$path" ]; then
    fail "cannot read $path"
  fi
done
mkdir -p "$out"
rm -f "$out"/{ports.log,wrapper.v,written.sdc,fex_cluster.func.sdc,summary.txt} \
  "$out"/{budgets,flat,model}.log "$out"/{flat_reference,flat,model}.txt

# Check the model's pins and arcs, and wrap it in a netlist of its own
echo "model_compare: checking $MODEL_LIB"
python3 scripts/model_compare.py ports --liberty "$MODEL_LIB" --lef "$MODEL_LEF" --netlist "$TOP_NETLIST" \
  | tee "$out/ports.log" || fail "the model does not match the netlist's ports"
python3 scripts/model_compare.py wrapper --liberty "$MODEL_LIB" --output "$out/wrapper.v" \
  || fail "cannot write the wrapper"

# Run the flat session on the mode's constraints, then the flat and the model
# sessions on the constraints that it writes, one at a time
for session in budgets flat model; do
  log=$out/$session.log
  echo "model_compare: $session session started, log in $log"
  start=$(date +%s)
  SESSION=$session "$timer" -threads "$threads" -exit scripts/model_compare.tcl 2>&1 | tee "$log" \
    | grep --line-buffered "^model_compare:"
  status=${PIPESTATUS[0]}
  echo "model_compare: $session session ended after $(( $(date +%s) - start )) s with exit $status"
  if [ "$status" -ne 0 ] || ! grep -q "^model_compare: .* PASS$" "$log"; then
    fail "the $session session failed"
  fi
done

# Compare the port slack of both sessions
python3 scripts/model_compare.py compare --netlist "$TOP_NETLIST" --reference "$out/flat_reference.txt" \
  --flat "$out/flat.txt" --model "$out/model.txt" --tolerance "$tolerance" --corner "$CORNER" \
  --summary "$out/summary.txt"
