#!/usr/bin/env bash
# =============================================================================
# gating.sh                Prove one gated module equal to its release RTL
# =============================================================================
#
# tools/eqcheck/gating.sh MODULE CLOCK...
# Run from the project root.  Exit 0 is the only pass.
#
# GATING_DIR              work folder, one folder below it for each module
# GATING_REFERENCE        commit of the reference RTL
# GATING_RELEASE_MODULES  modules kept at their release body on both sides
# GATING_SOURCE           source of MODULE in place of rtl/MODULE.sv
# GATING_BUDGET_S         wall-clock budget of the checker
# SRAM_LIB                run-time copy of the macro view

set -euo pipefail
trap 'echo "gating.sh: failed at line $LINENO" >&2; exit 5' ERR

module=${1:?module}
shift
(( $# > 0 )) || { echo "gating.sh: no clock given for $module" >&2; exit 5; }
clocks=("$@")
reference=${GATING_REFERENCE:?reference commit}
source=${GATING_SOURCE:-rtl/$module.sv}
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=${SRAM_LIB:?run-time copy of the macro view}
budget=${GATING_BUDGET_S:-1800}

for tool in git python3 gatesyn eqcheck; do
    command -v "$tool" > /dev/null || { echo "gating.sh: no $tool on PATH" >&2; exit 5; }
done
for input in "$source" "$cell_lib" "$sram_lib" rtl/files.f; do
    [[ -f $input ]] || { echo "gating.sh: missing $input" >&2; exit 5; }
done

# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
mkdir -p "${GATING_DIR:-build/equiv_gating}"
work=$(realpath "${GATING_DIR:-build/equiv_gating}")/$module
rm -rf "$work"
mkdir -p "$work/in" "$work/reference" "$work/candidate"

# -----------------------------------------------------------------------------
# Reference: the release RTL under the candidate's ports
# -----------------------------------------------------------------------------

reference_files=()
while read -r file; do
    [[ -n $file ]] || continue
    git show "$reference:$file" > "$work/reference/$(basename "$file")"
    reference_files+=("$work/reference/$(basename "$file")")
done < <(git show "$reference:rtl/files.f")

python3 tools/eqcheck/port_wrapper.py "$source" "$work/reference/${module}_reference.sv" \
    --module "$module" --name "${module}_reference"

gatesyn ref --no-guesses --top "${module}_reference" \
    --lib "$cell_lib" --lib "$sram_lib" \
    --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "${reference_files[@]}" "$work/reference/${module}_reference.sv" \
    > "$work/reference.log" 2>&1 \
    || { tail -n 20 "$work/reference.log"; exit 5; }

# -----------------------------------------------------------------------------
# Candidate: the working RTL, synthesized with its registers kept
# -----------------------------------------------------------------------------

# A module named in GATING_RELEASE_MODULES keeps its release body on this side
# too, renamed and held in a module with its new port list, so that only the
# logic around it is compared.
release_modules=" ${GATING_RELEASE_MODULES:-} "
for kept in $release_modules; do
    sed -E "s/^module $kept\b/module ${kept}_release/" "$work/reference/$kept.sv" \
        > "$work/candidate/${kept}_release.sv"
    grep -Eq "^module ${kept}_release\b" "$work/candidate/${kept}_release.sv" \
        || { echo "gating.sh: no module $kept in its release source" >&2; exit 5; }
    python3 tools/eqcheck/port_wrapper.py "rtl/$kept.sv" "$work/candidate/$kept.sv" \
        --module "$kept" --name "$kept" --inner "${kept}_release" --instance u_release
done

candidate_files=()
while read -r file; do
    [[ -n $file ]] || continue
    name=$(basename "$file" .sv)
    if [[ $release_modules == *" $name "* ]]; then
        candidate_files+=("$work/candidate/${name}_release.sv" "$work/candidate/$name.sv")
        continue
    fi
    [[ $file == "rtl/$module.sv" ]] && file=$source
    candidate_files+=("$(realpath "$file")")
done < rtl/files.f

# the same wrapper as the reference, for registers of one name
python3 tools/eqcheck/port_wrapper.py "$source" "$work/candidate/${module}_candidate.sv" \
    --module "$module" --name "${module}_candidate"
candidate_files+=("$work/candidate/${module}_candidate.sv")

gatesyn tools/eqcheck/gating_synth.tcl "$work/synth" "${module}_candidate" "$sram_lib" "${candidate_files[@]}" \
    > "$work/synth.log" 2>&1 \
    || { tail -n 20 "$work/synth.log"; exit 5; }
cp "$work/synth/${module}_candidate.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# A single clock keeps the guard against pulses on clocks and resets.
control_rule=on
(( ${#clocks[@]} == 1 )) || control_rule=off

clock_list=$(IFS=,; echo "${clocks[*]}")
{
    echo "# generated by tools/eqcheck/gating.sh from tools/eqcheck/gating_job.yaml.in"
    sed -e "s|@REFERENCE_TOP@|${module}_reference|" \
        -e "s|@CANDIDATE_TOP@|${module}_candidate|" \
        -e "s|@CELL_LIB@|$cell_lib|" \
        -e "s|@SRAM_LIB@|$(realpath "$sram_lib")|" \
        -e "s|@CLOCKS@|${clock_list//,/, }|" \
        -e "s|@CONTROL_RULE@|$control_rule|" \
        -e "s|@BUDGET@|$budget|" \
        tools/eqcheck/gating_job.yaml.in
} > "$work/job.yaml"

cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict:' run.log || tail -n 5 run.log
echo "gating.sh: $module eqcheck exit $status in $(( SECONDS - start )) s"
exit $status
