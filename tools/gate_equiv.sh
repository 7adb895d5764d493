#!/usr/bin/env bash
# tools/gate_equiv.sh UNIT CLOCKS RELEASE OUT SOURCES...
# Proves the module UNIT of SOURCES equal to the same module of the files of the same names in the
# folder RELEASE, with every clock gate taken as the enable of the registers it clocks and with
# test_enable and scan_en held low. UNIT may carry parameters of the module (blm_lane:LANE=1).
# CLOCKS is a comma-separated list of the unit's clocks. Sources missing from RELEASE are left out.
# Exit 0 on a proof, 1 on a difference, 2 on no answer or no run.
set -uo pipefail

top=${1%%:*}
parameters=()
if [[ $1 == *:* ]]; then
    IFS=: read -r -a parameters <<< "${1#*:}"
fi
parameter_words=()
for parameter in "${parameters[@]}"; do
    parameter_words+=(-G "$parameter")
done
clocks=$2
release=$(realpath "$3")
out=$4
shift 4
root=$(pwd)
tools=$(dirname "$(realpath "$0")")
sources=("$@")
threads=${EQUIV_THREADS:-4}
budget=${GATE_EQUIV_BUDGET_S:-600}

fail() { echo "gate-equiv: $*" >&2; exit 2; }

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
here=$(pwd)
rm -rf in syn ./*.log ./*.yaml ./*.json
mkdir in

# netlist of the unit, which keeps its clock gates
(cd "$root" && EQUIV_THREADS=$threads MUTANT_PARAMETERS="${parameters[*]}" \
    gatesyn "$tools/mutant_synth.tcl" "$here/syn" "$top" "${sources[@]}") \
    > synth.log 2>&1 || { tail -20 synth.log; fail "synthesis of $top failed"; }
grep -q 'PROOF-001.*proved' synth.log || fail "synthesis did not prove its own steps"
cp "syn/$top.v" in/net.v
gates=$(grep -c '^\s*sg13g2_slgcp_1\b' in/net.v)
echo "gate-equiv: $top: $gates clock gates in the netlist"

# references of the unit and of its release
current=()
previous=()
for source in "${sources[@]}"; do
    current+=("$root/$source")
    [ -f "$release/$source" ] && previous+=("$release/$source")
done
gatesyn ref --top "$top" "${parameter_words[@]}" "${library_words[@]}" --findings in/current.txt -o in/current.v \
    "${current[@]}" > ref_current.log 2>&1 || { tail -20 ref_current.log; fail "no reference of the RTL"; }
gatesyn ref --top "$top" "${parameter_words[@]}" "${library_words[@]}" --findings in/release.txt -o in/release.v \
    "${previous[@]}" > ref_release.log 2>&1 || { tail -20 ref_release.log; fail "no reference of the release"; }

# The gates' test enable and the scan enable are held low. A unit that has gained one of them has it
# tied low in the copy that meets the release, which has no such port.
held=()
cp in/net.v in/net_release.v
for port in test_enable scan_en; do
    grep -Eq "^\s*input\s+$port\s*;" in/net.v || continue
    if grep -Eq "^\s*input\s+$port\s*;" in/release.v; then
        held+=("$port: 0")
        continue
    fi
    PORT=$port perl -0pi -e '
        s{(module\s+'"$top"'\s*\()([^;]*?)\)\s*;}{$1 . join(",", grep { !/^\s*$ENV{PORT}\s*$/ } split(/,/, $2)) . ");"}se
          or die "gate-equiv: no port list\n";
        s{^\s*input\s+$ENV{PORT}\s*;}{  wire $ENV{PORT} = 1\x27b0;}m or die "gate-equiv: no port $ENV{PORT}\n";
    ' in/net_release.v || fail "$port not tied"
    echo "gate-equiv: $top: $port is new, tied low against the release"
done
# inputs that the unit's list holds, such as resets that also open its gates
if [ -n "${GATE_EQUIV_HOLD:-}" ]; then
    IFS=',' read -r -a holds <<< "$GATE_EQUIV_HOLD"
    held+=("${holds[@]}")
fi
constants=""
if [ ${#held[@]} -gt 0 ]; then
    constants="constants: {$(IFS=,; echo "${held[*]}" | sed 's/,/, /g')}"
fi
# a unit listed with a reset is proved from it, the reset held for two ticks
if [ -n "${GATE_EQUIV_RESET:-}" ]; then
    constants="$constants
reset: {$GATE_EQUIV_RESET}
reset_cycles: 2"
fi

# an x of the RTL may take any value only where the RTL leaves one
x_rule() {
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$1"; then echo dont_care; else echo free; fi
}

# job: golden, candidate, gate rule, other keys
write_job() {
    cat > "$1" <<JOB
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/$3.v', 'in/$2.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $(x_rule "in/$2.txt")
coarse_cells: true
clock: ['${clocks//,/\', \'}']
control_rule: off
clock_gates: $4
$5
hints: ['syn/stages']
threads: $threads
budget_wall_s: $budget
report_json: '${1%.yaml}.json'
JOB
}

run_job() {
    local status
    timeout $((budget + 60)) eqcheck --config "$1" > "${1%.yaml}.log" 2>&1
    status=$?
    grep -E 'Verdict|Found difference|suspect' "${1%.yaml}.log" | sed "s/^.*Verdict/$1: Verdict/"
    return $status
}

# the netlist is the unit, then the unit is the release with the gates as enables
write_job synthesis.yaml current net as_cells ""
run_job synthesis.yaml
status=$?
[ $status -eq 0 ] || fail "the netlist is not proved to be $top (eqcheck $status)"

write_job release.yaml release net_release as_enables "$constants"
run_job release.yaml
status=$?
grep -q 'Verdict: EQUIVALENT' release.log || [ $status -ne 0 ] || fail "no verdict in $(pwd)/release.log"
case $status in
    0) exit 0 ;;
    1) exit 1 ;;
    *) fail "no answer (eqcheck $status), see $(pwd)/release.log" ;;
esac
