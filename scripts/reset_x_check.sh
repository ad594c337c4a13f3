#!/bin/bash
# Four-state reset check of the RTL in Icarus
# Usage: reset_x_check.sh base|final WORK_DIR [fault]
set -uo pipefail

revision=${1:?revision}
work=${2:?work folder}
fault=${3:-}
project_root=$(cd "$(dirname "$0")/.." && pwd)
cycles=70000
report=$work/reset_x_check.txt

mkdir -p "$work"
: > "$report"

say() {
  echo "$*" | tee -a "$report"
}

cannot_run() {
  say "FAIL reset_x_check: $*"
  exit 2
}

case $revision in
  base) defines=() ;;
  final) defines=(-D PATCH_CLASSIFIER_FINAL) ;;
  *) cannot_run "unknown revision $revision" ;;
esac
for tool in iverilog vvp yosys; do
  command -v $tool >/dev/null || cannot_run "$tool is not on PATH"
done

# Sources
# The fault is a copy of the RTL in which the readback count of config_port
# has lost its reset.
rtl_dir=$project_root/rtl
if [ "$fault" = fault ]; then
  rtl_dir=$work/rtl_fault
  rm -rf "$rtl_dir"
  mkdir -p "$rtl_dir"
  cp "$project_root"/rtl/*.sv "$rtl_dir"/
  sed -i "/^ *readback_count <= '0;$/d" "$rtl_dir/config_port.sv"
  removed=$(diff "$project_root/rtl/config_port.sv" "$rtl_dir/config_port.sv" | grep -c '^<')
  [ "$removed" -eq 1 ] || cannot_run "the fault removed $removed lines of config_port.sv, not 1"
  say "fault: reset of readback_count removed from a copy of config_port.sv"
elif [ -n "$fault" ]; then
  cannot_run "unknown option $fault"
fi
rtl_files=("$rtl_dir"/*.sv)
models=("$project_root"/sim/fakeram*.sv "$project_root/sim/asap7_sequential_cells.v")
testbench=$project_root/tb/reset_x_check_tb.sv
executable=$work/reset_x_check.vvp
rm -f "$executable"

# Icarus on the RTL, with concurrent assertions skipped
if iverilog -g2012 -gsupported-assertions "${defines[@]}" -s reset_x_check_tb -o "$executable" \
    "$testbench" "${rtl_files[@]}" "${models[@]}" > "$work/icarus_rtl.log" 2>&1; then
  source="RTL of $revision"
else
  say "Icarus cannot parse the RTL of $revision:"
  { grep -E "sorry|error" "$work/icarus_rtl.log" || tail -n 5 "$work/icarus_rtl.log"; } \
    | sed -e "s|$rtl_dir/|rtl/|" -e 's/^/  /' | tee -a "$report"

  # Yosys netlist of the same RTL, no cell mapping
  # The macros and the clock gate cell stay black boxes, so that Icarus runs
  # the project's own models of them. Case selects become mux trees and flop
  # enables and resets become muxes, so that an unknown select or enable gives
  # an unknown value in Icarus instead of taking a default branch.
  netlist=$work/reset_x_netlist.v
  blackboxes=()
  for module in fakeram_256x64 fakeram_256x128 fakeram7_64x256 ICGx1_ASAP7_75t_R; do
    blackboxes+=(--blackboxed-module $module)
  done
  yosys -q -l "$work/reset_x_yosys.log" -p "read_slang --threads 4 ${defines[*]} --top patch_classifier \
      ${blackboxes[*]} ${rtl_files[*]} ${models[*]}; proc; opt; memory -nomap; pmuxtree; dffunmap; \
      opt_clean; write_verilog -noattr $netlist" > /dev/null 2>&1 || cannot_run "yosys failed, see $work/reset_x_yosys.log"
  iverilog -g2012 -s reset_x_check_tb -o "$executable" "$testbench" "$netlist" "${models[@]}" \
    > "$work/icarus_netlist.log" 2>&1 || cannot_run "Icarus cannot compile the Yosys netlist, see $work/icarus_netlist.log"
  source="Yosys netlist of the RTL of $revision (read_slang, proc, opt, memory -nomap, pmuxtree, dffunmap, no cell mapping)"
fi
say "source: $source"
say "stimulus: all state unknown at start, rst_n low in cycles 0 and 1, streams idle with unknown data, scan_en low"

# Simulation
log=$work/reset_x_check.log
timeout 1800 vvp -n "$executable" +cycles=$cycles > "$log" 2>&1
status=$?
grep -E "^(FAIL|reject_|scan_out)" "$log" | tee -a "$report"
[ $status -eq 0 ] || cannot_run "vvp exited with status $status, see $log"
verdict=$(grep -E "^reset_x_check: (PASS|FAIL) after $cycles cycles" "$log")
[ -n "$verdict" ] || cannot_run "the simulation did not reach cycle $cycles, see $log"

# Design assertions that fired
# They are not part of this check and do not fail it. Icarus names only the
# source line, so the label is read from there.
grep -A1 -E "^ERROR: .*:[0-9]+:" "$log" | awk '
  /^ERROR:/ { split($2, place, ":"); file = place[1]; line = place[2] }
  /Time:/ { print file, line, $2 }' | while read -r file line time; do
  label=$(sed -n "${line}p" "$file" | sed -E 's/^ *(\\?([^ :]*) *:)? *assert.*/\2/')
  say "note: assertion ${label:-at $file:$line} failed at the rising edge ending cycle $(( (time - 500) / 1000 ))"
done

say "$verdict"
case $verdict in
  *PASS*) exit 0 ;;
  *) exit 1 ;;
esac
