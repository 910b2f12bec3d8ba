#!/bin/bash
# Simulator call for the project's own checks
# usage: simulate.sh LOG TOP FILE_LIST [-DNAME | +PLUSARG]...
set -uo pipefail
SIM_EXE=${SIM_EXE:-poppy}
SIM_THREADS=${SIM_THREADS:-4}

if [ $# -lt 3 ]; then
  echo "simulate: usage: simulate.sh LOG TOP FILE_LIST [-DNAME | +PLUSARG]..."
  exit 2
fi
log=$1
top=$2
list=$3
shift 3
if ! command -v "$SIM_EXE" > /dev/null; then
  echo "simulate: $SIM_EXE not found"
  exit 2
fi

# Run four-state and without specify blocks, so cells have no delay
"$SIM_EXE" sim -nospecify --threads "$SIM_THREADS" --top "$top" -f "$list" "$@" 2>&1 | tee "$log"
exit "${PIPESTATUS[0]}"
