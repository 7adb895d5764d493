#!/usr/bin/env bash
# tools/mutant_equiv.sh PATCH UNIT CLOCKS OUT SOURCES...
# Applies PATCH to a copy of SOURCES and proves the module UNIT of the copy equal to that of
# SOURCES at its ports from a reset. UNIT may carry parameters of the module (blm_lane:LANE=1).
# CLOCKS is a comma-separated list of the unit's clocks.
# Exit 0 on a proof, 1 on a difference, 2 on no answer or no run.
set -uo pipefail

patch_file=$(realpath "$1")
top=${2%%:*}
parameters=()
if [[ $2 == *:* ]]; then
    IFS=: read -r -a parameters <<< "${2#*:}"
fi
parameter_words=()
for parameter in "${parameters[@]}"; do
    parameter_words+=(-G "$parameter")
done
clocks=$3
out=$4
shift 4
root=$(pwd)
sources=("$@")
threads=${EQUIV_THREADS:-3}
budget=${MUTANT_BUDGET_S:-900}

fail() { echo "mutant-equiv: $*" >&2; exit 2; }

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
library_words=()
for library in "${libraries[@]}"; do
    library_words+=(--lib "$library")
done
library_list=$(printf "'%s', " "${libraries[@]}")

# the checker refuses links in its paths and inputs in its own folder
mkdir -p "$out"
cd "$(realpath "$out")" || fail "no folder $out"
rm -rf in mutant syn ./*.log ./*.yaml ./*.json
mkdir in mutant

# mutated copy of the sources
for source in "${sources[@]}"; do
    mkdir -p "mutant/$(dirname "$source")"
    cp "$root/$source" "mutant/$source" || fail "no source $source"
done
patch -p1 -d mutant < "$patch_file" > patch.log 2>&1 || { cat patch.log; fail "patch does not apply"; }
changed=0
for source in "${sources[@]}"; do
    cmp -s "$root/$source" "mutant/$source" || changed=$((changed + 1))
done
[ $changed -gt 0 ] || fail "patch changes no source"
echo "mutant-equiv: $(basename "$patch_file") changes $changed files"

# netlist of the mutant
(cd mutant && EQUIV_THREADS=$threads MUTANT_PARAMETERS="${parameters[*]}" gatesyn "$root/tools/mutant_synth.tcl" ../syn $top "${sources[@]}") \
    > synth.log 2>&1 || { tail -20 synth.log; fail "synthesis of the mutant failed"; }
grep -q 'PROOF-001.*proved' synth.log || fail "synthesis did not prove its own steps"
cp syn/$top.v in/net.v

# references of the original and of the mutant
absolute=()
for source in "${sources[@]}"; do
    absolute+=("$root/$source")
done
gatesyn ref --top $top "${parameter_words[@]}" "${library_words[@]}" --findings in/original.txt -o in/original.v "${absolute[@]}" \
    > ref_original.log 2>&1 || { tail -20 ref_original.log; fail "no reference of the original"; }
(cd mutant && gatesyn ref --top $top "${parameter_words[@]}" "${library_words[@]}" --findings ../in/mutant.txt -o ../in/mutant.v "${sources[@]}") \
    > ref_mutant.log 2>&1 || { tail -20 ref_mutant.log; fail "no reference of the mutant"; }

# an x of the RTL may take any value only where the RTL leaves one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/original.txt; then
    golden_x=dont_care
fi

# job: golden, mode, budget
write_job() {
    cat > "$1" <<JOB
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/net.v', 'in/$2.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: $3
reset: {rst_n: 0}
reset_cycles: 1
golden_x: $golden_x
coarse_cells: true
clock: ['${clocks//,/\', \'}']
control_rule: off
hints: ['syn/stages']
threads: $threads
budget_wall_s: $4
report_json: '${1%.yaml}.json'
JOB
}

run_job() {
    local status
    timeout $(($2 + 60)) eqcheck --config "$1" > "${1%.yaml}.log" 2>&1
    status=$?
    grep -E 'Verdict' "${1%.yaml}.log" | sed "s/^.*Verdict/$1: Verdict/"
    return $status
}

# the netlist is the mutant, then the mutant is the original from a reset
write_job synthesis.yaml mutant replace 600
run_job synthesis.yaml 600
status=$?
[ $status -eq 0 ] || fail "the netlist is not proved to be the mutant (eqcheck $status)"

write_job mutant.yaml original reset "$budget"
run_job mutant.yaml "$budget"
status=$?
case $status in
    0) exit 0 ;;
    1) exit 1 ;;
    *) fail "no answer (eqcheck $status), see $(pwd)/mutant.log" ;;
esac
