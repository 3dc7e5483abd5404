#!/bin/sh
set -u
cd "$(dirname "$0")/../../.."

build=build/bist/unit
# the installed flow, where the makefiles also look when FLOW_HOME is unset
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$build"
failures=0

models="tb/models/sram_trace_pkg.sv tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/kit_cells.v"
rtl="rtl/sram_256x64.sv rtl/sram_256x128.sv rtl/spmv_bist_collar.sv rtl/spmv_bist_ctrl.sv rtl/spmv_clock_gate.sv"

report() {
  if [ "$1" = 0 ]; then
    echo "PASS $2"
  else
    echo "FAIL $2"
    failures=$((failures + 1))
  fi
}

# lint
for width in 64 128; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -GWIDTH=$width $models $rtl --top-module spmv_bist_collar \
    > "$build/lint_collar$width.log" 2>&1
  report $? "verilator lint spmv_bist_collar WIDTH=$width"
done
for top in spmv_bist_ctrl spmv_clock_gate sram_256x64 sram_256x128; do
  verilator --lint-only -Wall -Wno-DECLFILENAME $models $rtl --top-module $top > "$build/lint_$top.log" 2>&1
  report $? "verilator lint $top"
done
for width in 64 128; do
  yosys -p "read_liberty -lib $lib/fakeram_256x64.lib $lib/fakeram_256x128.lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib;
            read_slang $rtl --top spmv_bist_collar --top spmv_bist_ctrl --top spmv_clock_gate -G WIDTH=$width;
            hierarchy -check; proc; check -assert" > "$build/yosys$width.log" 2>&1
  report $? "yosys read_slang WIDTH=$width"
done

# initial-block and testbench assignment styles are waived for the benches
tb_waivers="-Wno-INITIALDLY -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME"
for bench in spmv_bist_collar_tb spmv_bist_ctrl_tb spmv_clock_gate_tb; do
  verilator --binary --timing -Wall $tb_waivers -j 4 --timescale 1ns/1ps --Mdir "$build/$bench" -o sim \
    $models $rtl tests/unit/bist/$bench.sv --top-module $bench > "$build/$bench.build.log" 2>&1
  report $? "build $bench"
done

# runs that must pass, then runs that must be caught
simulate() {
  expected=$1
  bench=$2
  shift 2
  name="$bench${*:+ $*}"
  log="$build/$(echo "$name" | tr ' +=/' '_..-').log"
  "$build/$bench/sim" "$@" > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 | cut -d ' ' -f 1,2)
  if [ "$verdict" = "BENCH $expected" ]; then
    report 0 "$name (BENCH $expected expected)"
  else
    report 1 "$name (BENCH $expected expected, got '${verdict:-nothing}')"
  fi
}

simulate PASS spmv_bist_collar_tb +test=func
simulate PASS spmv_bist_collar_tb +test=align
simulate PASS spmv_bist_collar_tb +test=march
simulate PASS spmv_bist_collar_tb +test=march +sram_fault=u_collar64
simulate PASS spmv_bist_collar_tb +test=march +sram_fault=u_collar128.g_sram.u_sram
simulate PASS spmv_bist_ctrl_tb +test=sequence
simulate PASS spmv_bist_ctrl_tb +test=handshake
simulate PASS spmv_bist_ctrl_tb +test=reset
simulate PASS spmv_bist_ctrl_tb +test=system
simulate PASS spmv_bist_ctrl_tb +test=system +sram_fault=u_collar128
simulate PASS spmv_bist_ctrl_tb +test=system +last_read_error
simulate PASS spmv_clock_gate_tb

simulate FAIL spmv_bist_collar_tb +test=march +sram_fault=u_collar64 +expect_good
simulate FAIL spmv_bist_ctrl_tb +test=system +last_read_error +expect_good

grep -h '^cycles' "$build"/spmv_bist_ctrl_tb_.test.sequence.log | sort -u

if [ "$failures" -ne 0 ]; then
  echo "$failures failed"
  exit 1
fi
echo "all passed"
