#!/usr/bin/env bash
# Proof of one mutated RTL against the frozen RTL: mutant_proof.sh PATCH FOLDER
#
# The patch names the unit to prove in a line such as
#   Unit: mf_bank, clocks clk, resets rst_n, held low scan_en
# MUTANT_UNIT, given in the same form without "Unit: ", takes the place of that line.
# The verdict goes to FOLDER/verdict, and the exit status is the one of eqcheck.
set -u

patch_file=$(realpath "$1")
folder=$(realpath -m "$2")
threads=${MUTANT_THREADS:-2}
wall=${MUTANT_WALL_S:-1800}
num_lanes=${NUM_LANES:-40}
root=$(pwd)

if [ -n "${MUTANT_UNIT:-}" ]; then
    unit_line="Unit: $MUTANT_UNIT"
else
    unit_line=$(grep -m1 '^Unit: ' "$patch_file") || { echo "$patch_file: no Unit: line"; exit 5; }
fi
field() { tr ',' '\n' <<< "${unit_line#Unit: }" | sed -n "s/^ *$1 //p"; }
top=$(tr ',' '\n' <<< "${unit_line#Unit: }" | head -n 1 | tr -d ' ')
clocks=$(field clocks)
resets=$(field resets)
held=$(field "held low")
[ -n "$top" ] && [ -n "$clocks" ] || { echo "$patch_file: the Unit: line names no top or no clock"; exit 5; }

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
liberty=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
    liberty+=("$sram/${macro}_slow_1p08V_125C.lib")
done
library_options=()
for library in "${liberty[@]}"; do
    library_options+=(--lib "$library")
done

rm -rf "$folder"
mkdir -p "$folder/rtl" "$folder/synth" "$folder/proof/in"

# Mutated copy of the RTL
cp rtl/*.v "$folder/rtl/"
patch --quiet --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch_file" || { echo "$patch_file does not apply"; exit 5; }
diff -r rtl "$folder/rtl" > "$folder/rtl.diff"

# NUM_LANES is given to a unit that has it
reference_parameters=()
unit_parameters=""
if sed -n "/^module $top\b/,/);/p" rtl/*.v | grep -q "parameter NUM_LANES"; then
    reference_parameters=(-G NUM_LANES="$num_lanes")
    unit_parameters="NUM_LANES=$num_lanes"
fi

# Reference of the frozen RTL
# The block's scan outputs are tied off in the RTL and leave the comparison.
remove=()
[ "$top" = cssrx ] && remove=(--remove-port scan_out)
gatesyn ref --top "$top" "${library_options[@]}" "${reference_parameters[@]}" "${remove[@]}" \
    --findings "$folder/proof/in/ref.found" -o "$folder/proof/in/ref.v" rtl/*.v > "$folder/ref.log" 2>&1 \
    || { tail -n 20 "$folder/ref.log"; exit 5; }

# Synthesis of the mutated RTL
UNIT_TOP=$top UNIT_PARAMETERS="$unit_parameters" SYNTH_THREADS=$threads SYNTH_DIR="$folder/synth" RTL_FILES="$(ls "$folder"/rtl/*.v)" \
    gatesyn --run-record "$folder/synth/run.json" tools/synth_unit.tcl > "$folder/synth/synth.log" 2>&1 \
    || { tail -n 30 "$folder/synth/synth.log"; exit 5; }
if [ "$top" = cssrx ]; then
    python3 tools/drop_ports.py cssrx "$folder/synth/cssrx.v" "$folder/proof/in/net.v" scan_out || exit 5
else
    cp "$folder/synth/$top.v" "$folder/proof/in/net.v"
fi
cp -r "$folder/synth/stages" "$folder/proof/in/stages"

# Job
quoted() { local list=""; for name in $1; do list+="${list:+, }'$name'"; done; echo "[$list]"; }
mapped() { local list=""; for name in $1; do list+="${list:+, }$name: 0"; done; echo "{$list}"; }
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${liberty[*]}")"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: $(quoted "$clocks")"
    echo "control_rule: off"
    if [ -n "$resets" ]; then
        echo "reset: $(mapped "$resets")"
        echo "reset_cycles: 2"
    fi
    [ -n "$held" ] && echo "constants: $(mapped "$held")"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "trace_vcd: 'difference.vcd'"
} > "$folder/proof/job.yaml"

# Proof
# eqcheck refuses paths through symbolic links and inputs in its working folder.
cd "$folder/proof"
start=$(date +%s)
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
case $status in
    0) word=equivalent ;;
    1) word="not equivalent" ;;
    2) word="no answer" ;;
    *) word="no run" ;;
esac
echo "$word (unit $top, eqcheck exit $status, $(( $(date +%s) - start )) s)" > "$folder/verdict"
grep -h "Verdict" eqcheck.out | cut -c 1-400 || tail -n 20 eqcheck.out
cd "$root"
echo "$(basename "$patch_file" .patch): $(cat "$folder/verdict")"
exit $status
