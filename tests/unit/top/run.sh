#!/bin/sh
# Runs one unit test of the top level in Verilator: run.sh NAME (tb_dispatch, tb_collect, tb_apb).
set -e
name=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/top}/$name
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"
verilator --binary --timing --assert --x-initial unique -Wno-fatal -Wno-lint -Wno-style --threads 1 -j 4 \
  --top-module "$name" -Mdir "$out" -o "$name" \
  "$rtl/spmv_pkg.sv" "$rtl/spmv_slice_pkg.sv" \
  "$rtl/spmv_sync.sv" "$rtl/spmv_reset_sync.sv" \
  "$rtl/spmv_handshake_src.sv" "$rtl/spmv_handshake_sink.sv" \
  "$rtl/spmv_dispatch.sv" "$rtl/spmv_engine_column.sv" \
  "$rtl/spmv_collect_fifo.sv" "$rtl/spmv_collect.sv" \
  "$rtl/spmv_engine_perf.sv" "$rtl/spmv_engine_ctrl.sv" "$rtl/spmv_apb.sv" \
  "$rtl/spmv_bist_ctrl.sv" \
  "$root/tests/unit/top/$name.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/$name" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -q "^PASS $name" "$out/run.log"
