#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${1:-build/unit_ahb}
rtl=${2:-rtl}

mkdir -p "$out"
iverilog -g2012 -o "$out/sim_ahb" tb/unit/ahb_tb.sv \
    "$rtl/decon_ahb.v" "$rtl/decon_ahb_core.v" "$rtl/decon_ahb_slave.v" "$rtl/decon_sync.v" "$rtl/decon_reset_sync.v"
vvp -n "$out/sim_ahb" | tee "$out/run.log"
grep -q '^PASS ahb_tb' "$out/run.log"
