#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prove_mutant.sh    Equivalence of one RTL module with a mutated copy
# -----------------------------------------------------------------------------
# Usage: tools/prove_mutant.sh MODULE PATCH OUT CLOCKS RESET THREADS [NAME=VALUE..]
#   MODULE   module to prove, with every input free
#   PATCH    the mutant, a patch against rtl/ (paths a/rtl/..., b/rtl/...)
#   OUT      work folder; its real path is used, since the checker refuses links
#   CLOCKS   clock inputs of the module, separated by commas
#   RESET    active-low reset input, held for two clock ticks at the start
#   NAME=VALUE  parameters of the module, as in the instance whose mutant it is
set -euo pipefail

module=$1
patch=$2
out=$(realpath -m "$3")
clocks=$4
reset=$5
threads=$6
shift 6

lists="rtl/common.f rtl/ihp.f"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
lib_args="--lib $cells
          --lib $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
          --lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
parameter_args=""
for parameter in "$@"; do
    parameter_args="$parameter_args -G $parameter"
done

# Copy of the file lists and every file they name, with the patch applied,
# so that submodules and kit wrappers come along and a patch may touch any
# of them
rm -rf "$out"
mkdir -p "$out/in" "$out/copy"
for list in $lists; do
    mkdir -p "$out/copy/$(dirname "$list")"
    cp "$list" "$out/copy/$list"
    for file in $(grep -v '^//' "$list"); do
        mkdir -p "$out/copy/$(dirname "$file")"
        cp "$file" "$out/copy/$file"
    done
done
patch -s -d "$out/copy" -p1 < "$patch"

list_args=""
for list in $lists; do
    list_args="$list_args -f $list"
done

# Reference from the RTL, netlist from the mutated copy
gatesyn ref --top "$module" $parameter_args $lib_args \
    -o "$out/in/golden.v" $list_args > "$out/golden.log" 2>&1
(cd "$out/copy" && gatesyn --top "$module" $parameter_args $lib_args \
    --threads "$threads" --same-polarity \
    -o "$out/in/mutant.v" $list_args) > "$out/mutant.log" 2>&1

# Registers are free, since the mutant may hold other values in them, and
# both designs start from the reset. With several clocks the control rule is
# off, since the module's clocks come from one source in the design.
control_rule=on
case $clocks in
    *,*) control_rule=off ;;
esac
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: $module
verilog_design2_top: $module
liberty_files: ['$cells']
mode: reset
reset: {$reset: 0}
reset_cycles: 2
clock: [$clocks]
control_rule: $control_rule
coarse_cells: true
threads: $threads
budget_wall_s: 600
report_json: report.json
log_file: equiv.log
JOB

cd "$out"
eqcheck --config job.yaml > run.log 2>&1
