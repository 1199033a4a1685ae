#!/bin/bash
# Runs the engine testbench over every vector and the special cases, and fails when any run fails.
set -uo pipefail
cd "$(dirname "$0")/../.."

status=0
run() {
    local log
    log=$("$@" 2>&1)
    if echo "$log" | grep -q "^ENGINE PASS"; then
        echo "pass: ${*:2}  $(echo "$log" | grep -E 'FIGURE (iteration|unload)_cycles' | tr '\n' ' ')"
    else
        echo "FAIL: ${*:2}"
        echo "$log" | grep -E "ERROR|FAIL|Assertion" | head -10
        status=1
    fi
}

rtl="rtl/ldpc_code_pkg.sv rtl/ldpc_engine_pkg.sv rtl/clk_gate.sv rtl/sram_256x128.sv rtl/rf_128x64.sv
     rtl/minmax_array.sv rtl/gf_perm.sv rtl/cn_unit.sv rtl/c2v_sort.sv rtl/vn_unit.sv rtl/parity_check.sv
     rtl/bank_port.sv rtl/row_ctrl.sv rtl/ldpc_engine.sv"
if ! yosys -q -p "read_slang -D SYNTHESIS --top ldpc_engine macros/fakeram_256x128.v macros/fakeregfile_128x64.v \
        macros/ICGx1_ASAP7_75t_R.v $(echo $rtl); hierarchy -top ldpc_engine" > /dev/null 2>&1; then
    echo "FAIL: yosys does not read the RTL"
    exit 1
fi
echo "pass: yosys reads the RTL"

tests/engine/run.sh +count=0 > /dev/null || exit 1
tests/engine/run.sh -g 2 +count=0 > /dev/null || exit 1
sim=build/engine/sim_gap0/engine_tb
run $sim +cap=15
run $sim +cap=2
run $sim +framing +count=2 +ready=30
run $sim +first=14 +count=3 +ready=5
run $sim +disabled +first=20 +count=2
run build/engine/sim_gap2/engine_tb +first=6 +count=3

# random and all-ones starts, as the netlist simulations of sign-off begin (assertions off,
# since they would judge the cycles before reset)
xrand=build/engine/xrand
mkdir -p "$xrand"
if verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --no-assert --x-assign unique --x-initial unique \
        --top-module engine_tb --Mdir "$xrand" -o engine_tb macros/*.v $(echo $rtl) tests/engine/engine_tb.sv \
        > "$xrand/build.log" 2>&1; then
    run "$xrand/engine_tb" +verilator+rand+reset+2 +verilator+seed+7 +count=2 +first=13 +framing
    run "$xrand/engine_tb" +verilator+rand+reset+1 +count=1 +first=21
else
    echo "FAIL: Verilator does not build the random-start testbench"
    status=1
fi

# four-state simulation of one codeword (Icarus skips the concurrent assertions)
mkdir -p build/engine/icarus
if iverilog -g2012 -gsupported-assertions -o build/engine/icarus/engine_tb.vvp -s engine_tb \
        macros/*.v $(echo $rtl) tests/engine/engine_tb.sv \
        > build/engine/icarus/build.log 2>&1; then
    run vvp -n build/engine/icarus/engine_tb.vvp +count=1 +first=6
else
    echo "FAIL: Icarus does not build the testbench"
    status=1
fi
exit $status
