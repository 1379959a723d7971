#!/bin/sh
# run from the project root; PNR is the layout tool's command line
set -u

build=${BUILD_DIR:-build/unit/forwarded}
pnr=${PNR:-openroad -no_init -no_splash -exit -threads 1}
cases=tests/cases/forwarded
mkdir -p "$build"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
passed=0
failed=0

# case_of NAME NETLIST CONSTRAINTS good|bad LINE...: a good case must finish and log every line, a bad
# one must stop with every line in its log
case_of() {
    name=$1 netlist=$2 sdc=$3 outcome=$4
    shift 4
    log=$build/$name.log
    CASE_NETLIST=$cases/$netlist.v CASE_SDC=$cases/$sdc.sdc $pnr tests/unit/forwarded/chains.tcl > "$log" 2>&1
    status=$?
    missing=""
    for line in "$@"; do
        grep -qF -- "$line" "$log" || missing="$line"
    done
    if [ "$outcome" = good ] && { [ $status -ne 0 ] || ! grep -qx 'case: done' "$log"; }; then
        verdict="did not finish (exit $status)"
    elif [ "$outcome" = bad ] && { [ $status -eq 0 ] || grep -qx 'case: done' "$log"; }; then
        verdict="was not stopped"
    elif [ -n "$missing" ]; then
        verdict="lacks the line: $missing"
    else
        verdict=""
    fi
    if [ -z "$verdict" ]; then
        echo "PASS $name"
        grep -e '^cts: ' -e '^Error' "$log" | sed 's/^/  /'
        passed=$((passed + 1))
    else
        echo "FAIL $name $verdict"
        tail -20 "$log" | sed 's/^/  /'
        failed=$((failed + 1))
    fi
}

# good chains; the south one turns 6 um east of the PLL (72.0 um) and 2.5 um above it (38.16 um)
case_of buffers good_buffers two_ports good \
    'cts: clk_out_north through clk_out_north_buffer (BUFx2_ASAP7_75t_L)' \
    'cts: clk_out_south through _105874_ (BUFx2_ASAP7_75t_L), clk_out_south_buffer (BUFx2_ASAP7_75t_L)' \
    'cts: _105874_ turns at 78.0, 40.7 um' \
    'cts: clk_out_south through _105874_ (BUFx4f_ASAP7_75t_L), clk_out_south_buffer (BUFx2_ASAP7_75t_L)'
case_of inverters good_inverters two_ports good \
    'cts: clk_out_north through u_north_invert (INVx2_ASAP7_75t_L), clk_out_north_buffer (INVx2_ASAP7_75t_L)' \
    'cts: u_south_invert_0 turns at 78.0, 40.7 um' \
    'cts: clk_out_south through u_south_invert_0 (INVx4_ASAP7_75t_L), u_south_invert_1 (INVx2_ASAP7_75t_L), clk_out_south_buffer (BUFx2_ASAP7_75t_L)'
case_of south_single south_single two_ports good \
    'cts: clk_out_south through clk_out_south_buffer (BUFx2_ASAP7_75t_L)' \
    'cts: clk_out_south_turn turns at 78.0, 40.7 um' \
    'cts: clk_out_south through clk_out_south_turn (BUFx4f_ASAP7_75t_L), clk_out_south_buffer (BUFx2_ASAP7_75t_L)'

# bad chains and ports
case_of odd_inversion odd_inversion two_ports bad \
    'clk_out_south: an odd count of inverters from core_clock would invert the forwarded clock: u_south_invert (INVx2_ASAP7_75t_L)'
case_of shared_buffer shared_buffer two_ports bad \
    'clk_out_south: _105874_ (BUFx2_ASAP7_75t_L) on the chain also drives u_flop_south/CLK'
case_of gated_chain gated_chain two_ports bad \
    'clk_out_south: the chain ends at u_gate (ICGx1_ASAP7_75t_L), which is not a repeater, on net gated_clock rather than core_clock'
case_of three_ports three_ports three_ports bad \
    'expected 2 forwarded clocks, the constraints give 3: clk_out_east from clk_out_east_buffer, clk_out_north from clk_out_north_buffer, clk_out_south from _105874_'
case_of one_port good_buffers one_port bad \
    'expected 2 forwarded clocks, the constraints give 1: clk_out_north from clk_out_north_buffer'

echo "forwarded chains: $passed passed, $failed failed"
test $failed -eq 0
