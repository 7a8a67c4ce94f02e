#!/usr/bin/env bash
# equivalence.sh LEVEL FOLDER, with the inputs in the environment (tools/equivalence.mk)
set -euo pipefail
level=$1
mkdir -p "$2"
work=$(cd "$2" && pwd -P)
tools=$(cd "$(dirname "$0")" && pwd -P)
rm -rf "$work/in" "$work"/*.yaml "$work"/*.log "$work"/*.json
mkdir -p "$work/in"

# reference of the RTL, with hardened blocks as black boxes
boxes=()
for block in $EQ_BLOCKS; do
  boxes+=(--blackbox "$block")
done
libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$lib")
done
"$EQ_REF_EXE" ref --top "$level" "${libs[@]}" "${boxes[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/rtl.v" -I "$EQ_RTL_DIR" $EQ_RTL_FILES > "$work/ref.log" 2>&1

# netlists: synthesis with its stages, the first database as read by the
# router, and both databases as functional copies
cp "$EQ_SYNTH_NETLIST" "$work/in/synth.v"
cp -r "$EQ_STAGES" "$work/in/stages"
write_copy() {
  EQ_DB=$1 EQ_NETLIST=$work/in/$2 EQ_FUNCTION=$3 EQ_DROP=${4:-} "$EQ_PNR_EXE" -exit -no_init -threads "$EQ_THREADS" \
    "$tools/equivalence_netlist.tcl" > "$work/copy_${2%.v}.log" 2>&1
}
write_copy "$EQ_FIRST_DB" first.v 0
write_copy "$EQ_FIRST_DB" first_function.v 1
write_copy "$EQ_LAST_DB" last_function.v 1
write_copy "$EQ_LAST_DB" last_without_spares.v 1 "$EQ_SPARES"

# block views are read from in/, since the checker refuses paths through links
liberty=()
for lib in $EQ_LIBS; do
  liberty+=("$lib")
done
for lib in $EQ_BLOCK_LIBS; do
  cp "$lib" "$work/in/"
  liberty+=("in/$(basename "$lib")")
done
liberty_list=$(IFS=,; echo "${liberty[*]}" | sed 's/,/, /g')
clock_list=$(echo $EQ_CLOCKS | sed 's/ /, /g')

# $1 job, $2 golden, $3 candidate, the rest extra keys
write_job() {
  local job=$1 golden=$2 candidate=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - in/$golden"
    echo "  - in/$candidate"
    echo "verilog_design1_top: $level"
    echo "verilog_design2_top: $level"
    echo "liberty_files: [$liberty_list]"
    echo "clock: [$clock_list]"
    echo "control_rule: off"
    echo "threads: $EQ_THREADS"
    echo "budget_wall_s: $EQ_BUDGET_S"
    echo "report_json: $job.json"
    echo "log_file: $job.log"
    printf '%s\n' "$@"
  } > "$work/$job.yaml"
}

# The RTL is proved against the netlist of synthesis, guided by its stages,
# and the layout against the first database register by register, since the
# stages name nets that the router renames. control_rule is off, because
# the top has two clocks and the partition's preset registers are reset
# flops that hold the complement, which the rule can't pair.
write_job rtl rtl.v synth.v "mode: replace" "golden_x: free" "coarse_cells: true" "hints: [in/stages]"
write_job import synth.v first.v
write_job layout first_function.v last_function.v "constants: {$EQ_SCAN_ENABLE: 0}"
write_job layout_without_spares first_function.v last_without_spares.v "constants: {$EQ_SCAN_ENABLE: 0}"

cd "$work"
status=0
for job in rtl import layout layout_without_spares; do
  if "$EQ_EXE" --config "$job.yaml" > "$job.out" 2>&1; then
    result=pass
  else
    result=fail
    status=1
  fi
  echo "$job $result: $(grep -h 'Verdict' "$job.out" | tail -n 1 | sed 's/.*Verdict: //')"
done

# The spare flops are read by nothing and have no reset, so the layout job
# leaves them unpaired. They must be exactly the unpaired registers: as many
# as the layout has spare flops, and none once the spares are taken out.
spare_flops=$(grep -cE "^ *sg13g2_dfrbp_1 +${EQ_SPARES%\*}" in/last_function.v || true)
if python3 - "$spare_flops" <<'CHECK'
import json, sys
flops = int(sys.argv[1])
with_spares = json.load(open("layout.json"))["registers"]["unpaired"]
without = json.load(open("layout_without_spares.json"))["registers"]["unpaired"]
ok = with_spares == [0, flops] and without == [0, 0]
print(f"spares {'pass' if ok else 'fail'}: {flops} spare flops in the layout; unpaired registers "
      f"{with_spares[1]} with the spares, {without[1]} without them")
sys.exit(0 if ok else 1)
CHECK
then :; else status=1; fi
exit $status
