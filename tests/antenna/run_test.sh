#!/usr/bin/env bash
# The GDS antenna check on two small layouts: it must pass the inverter alone and fail the one
# with a 100 um2 Metal1 plate on its input, naming a ratio near 417 on Metal1.
# Usage: tests/antenna/run_test.sh OUT_DIR
set -euo pipefail
out=${1:?output folder}
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out" && mkdir -p "$out"
"${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module}" "$here/make_gds.py" "$out"
if ! python3 "$here/../../scripts/antenna_gds.py" --gds "$out/clean.gds" --top clean --out "$out/clean" --threads 2; then
  echo "FAIL: the check failed the clean layout"; exit 1
fi
if python3 "$here/../../scripts/antenna_gds.py" --gds "$out/plate.gds" --top plate --out "$out/plate" --threads 2; then
  echo "FAIL: the check passed the layout with the plate"; exit 1
fi
if ! grep -q "gate at .*: 41[0-9]\.[0-9] on Metal1" "$out/plate/summary.txt"; then
  echo "FAIL: the plate's ratio of about 417 on Metal1 was not reported"; exit 1
fi
echo "PASS: the GDS antenna check passes the clean layout and fails the plate"
