#!/bin/bash
# ============================================================================
# equiv.sh   eqcheck of a netlist against the RTL
# ============================================================================
# Usage: equiv.sh NETLIST WORK_DIR
# Environment: DESIGN RTL_FILES LIB_SLOW SRAM_LIB_SLOW BLACKBOXES CLOCKS
#              REMOVE_PORTS HELD_INPUTS STAGES_DIR THREADS
#              CLONED_GATES=1 for a netlist with copied clock gates
#              EXPECT_DIFFERENCE=1 passes only on a difference found
set -euo pipefail

netlist=$(realpath "$1")
root=$(pwd)

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json"
mkdir -p "$work/in"

# ------------------------------------------------------------ reference
ref_options=(--top "$DESIGN" --lib "$LIB_SLOW" --lib "$SRAM_LIB_SLOW"
             -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for module in $BLACKBOXES; do
    ref_options+=(--blackbox "$module")
done
for port in $REMOVE_PORTS; do
    ref_options+=(--remove-port "$port")
done
rtl=()
for file in $RTL_FILES; do
    rtl+=("$root/$file")
done
gatesyn ref "${ref_options[@]}" "${rtl[@]}"

cp "$netlist" "$work/in/net.v"
if [ -d "$STAGES_DIR" ]; then
    cp -r "$STAGES_DIR" "$work/in/stages"
fi

# ------------------------------------------------------------------ job
# Registers behind the RTL's clock gates have no one-to-one partner when
# registers are free, which the rule on clock pulses needs, so that rule is
# off. Glitches on clocks and resets are left to timing.
clock_list=$(echo $CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
held_list=$(echo $HELD_INPUTS | sed 's/=/: /g; s/ \([^ ]*:\)/, \1/g')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: ['$LIB_SLOW', '$SRAM_LIB_SLOW']
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {$held_list}
control_rule: off
budget_wall_s: 1200
threads: $THREADS
report_json: 'report.json'
JOB
if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']" >> "$work/job.yaml"
fi

# A layout that copies clock gates per cluster is proved register by
# register, with each gate's copies taken as the gate: the free mode finds
# no relation between the copies and the one gate of the reference.
if [ "${CLONED_GATES:-0}" = 1 ]; then
    sed -i 's/^mode: replace$/mode: strict/' "$work/job.yaml"
    printf 'registers: paired\ncloned_gates: allow\n' >> "$work/job.yaml"
fi

# ------------------------------------------------------------------ run
# Only exit 0 is a proof. Exit 2 (no answer) fails like a difference, and a
# broken case passes only on exit 1, a difference shown.
cd "$work"
status=0
eqcheck --config job.yaml 2>&1 | tee eqcheck.log || status=${PIPESTATUS[0]}

# A proof register by register can end with no answer on a broken case
# while its verdict still names the point that differs. Bad cases read
# this line, so that no file outside this folder holds the checker's words.
if [ "$status" != 0 ] && grep -E 'Verdict.*(differs|NOT-EQUIVALENT)' eqcheck.log > /dev/null; then
    echo "equiv: a difference is named"
fi
if [ "${EXPECT_DIFFERENCE:-0}" = 1 ]; then
    if [ "$status" = 1 ]; then
        echo "equiv: difference found, as expected"
        exit 0
    fi
    echo "equiv: expected a difference, eqcheck exited $status" >&2
    exit 1
fi
exit "$status"
