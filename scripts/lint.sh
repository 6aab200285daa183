#!/usr/bin/env bash
# Verilator lint of the whole rpe_top at each checked STREAMS value
set -euo pipefail

cd "$(dirname "$0")/.."

if ! command -v verilator >/dev/null 2>&1; then
  echo "lint: verilator not found" >&2
  exit 1
fi

# The clock gate cell has no model outside the kit, so lint gets a port-only stub
build_dir="${LINT_DIR:-build/lint}"
mkdir -p "$build_dir"
cat > "$build_dir/ICGx1_ASAP7_75t_L.v" <<'STUB'
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  assign GCLK = CLK & (ENA | SE);
endmodule
STUB

# Package first, then every other unit and the macro models
files=(rtl/rpe_pkg.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/rpe_pkg.sv ]; then
    files+=("$file")
  fi
done
files+=(model/macros/*.v "$build_dir/ICGx1_ASAP7_75t_L.v")

status=0
for streams in ${LINT_STREAMS:-6 8 12}; do
  echo "lint: STREAMS=$streams"
  if ! verilator --lint-only -Wno-fatal --top-module rpe_top \
      -GSTREAMS="$streams" "${files[@]}" 2>&1 | tee "$build_dir/lint_$streams.log"; then
    status=1
  fi
  if grep -q "%Error" "$build_dir/lint_$streams.log"; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "lint: FAIL"
  exit 1
fi
echo "lint: PASS"
