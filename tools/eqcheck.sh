#!/bin/sh
# Equivalence of the placed netlist with the RTL

set -eu
if [ $# -ne 4 ]; then
    echo "usage: tools/eqcheck.sh SYNTH_NETLIST STAGES_DIR PLACED_NETLIST WORK_DIR" >&2
    exit 2
fi
synth_netlist=$1
stages=$2
placed_netlist=$3
work=$4

# Write a job's common part: the libraries, the clock, and scan held off as in functional mode. The divided
# clocks are gated from clk_core inside the block, so the pulse rule is off and glitches on them go unchecked.
write_job() {
    echo "verilog_design1_top: '$DESIGN'"
    echo "verilog_design2_top: '$DESIGN'"
    printf "liberty_files: ["
    separator=""
    for library in $SLOW_LIBS; do
        printf "%s'%s'" "$separator" "$library"
        separator=", "
    done
    echo "]"
    echo "clock: ['clk_core']"
    echo "control_rule: off"
    echo "constants: {$SCAN_ENABLE: 0}"
    echo "threads: $THREADS"
    echo "budget_wall_s: 1200"
    echo "report_json: 'report.json'"
    echo "log_file: 'log.txt'"
}

# Run a job in its real folder, with the inputs one level below, as eqcheck refuses links and inputs beside the
# job; only exit status 0 passes
run_job() {
    status=0
    (cd "$1" && eqcheck --config job.yaml > run.txt 2>&1) || status=$?
    tail -1 "$1/run.txt"
    if [ "$status" -ne 0 ]; then
        echo "eqcheck: $2 FAIL (exit $status)"
        exit 1
    fi
    echo "eqcheck: $2 PASS"
}

mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/rtl" "$work/layout"
mkdir -p "$work/rtl/in" "$work/layout/in"

# Write the reference from the RTL, with the macros as boxes
echo "eqcheck: reference from $(echo $RTL_FILES | wc -w) source files"
parameters=""
for assignment in $RTL_PARAMETERS; do
    parameters="$parameters -G $assignment"
done
libraries=""
for library in $SLOW_LIBS; do
    libraries="$libraries --lib $library"
done
gatesyn ref --top "$DESIGN" $libraries $parameters -o "$work/rtl/in/ref.v" --findings "$work/rtl/in/findings.txt" \
    $RTL_FILES > "$work/rtl/ref_log.txt" 2>&1 || { tail -20 "$work/rtl/ref_log.txt"; exit 1; }

# Prove the synthesized netlist against the RTL. The proof runs in two steps whose claims chain, because a direct
# proof of the placed netlist against the RTL ran out of its budget once placement had resized the scan flops.
cp "$synth_netlist" "$work/rtl/in/synth.v"
cp -r "$stages" "$work/rtl/in/stages"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/synth.v', 'in/ref.v.boxes']"
    write_job
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "hints: ['in/stages']"
} > "$work/rtl/job.yaml"
run_job "$work/rtl" "RTL against the synthesized netlist"

# Prove the placed netlist against the synthesized one, register by register
cp "$synth_netlist" "$work/layout/in/synth.v"
cp "$placed_netlist" "$work/layout/in/placed.v"
cp "$work/rtl/in/ref.v.boxes" "$work/layout/in/ref.v.boxes"
{
    echo "input_paths:"
    echo "  - ['in/synth.v', 'in/ref.v.boxes']"
    echo "  - ['in/placed.v', 'in/ref.v.boxes']"
    write_job
    echo "mode: strict"
    echo "registers: paired"
} > "$work/layout/job.yaml"
run_job "$work/layout" "synthesized against the placed netlist"
echo "eqcheck: PASS, the placed netlist equals the RTL"
