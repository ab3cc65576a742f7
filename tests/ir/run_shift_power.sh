#!/bin/bash
# Continuous scan shift of the routed netlist, writing the activity of a window
#
# SHIFT_POWER_SIM_RUN="SIMULATOR COMMAND" tests/ir/run_shift_power.sh NETLIST CHAIN_LIST [WORK_DIR]
# The simulator command comes from the make include and takes a file list.
# The dump is WORK_DIR/shift.vcd.
set -euo pipefail

if [ -z "${SHIFT_POWER_SIM_RUN:-}" ]; then
  echo "run_shift_power: SHIFT_POWER_SIM_RUN names no simulator" >&2
  exit 1
fi
for input in "${1:-}" "${2:-}"; do
  if [ ! -s "$input" ]; then
    echo "run_shift_power: no file ${input:-given}" >&2
    exit 1
  fi
done
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=${3:-build/shift_power}
here=$(realpath "$(dirname "$0")")
scan=$(realpath "$here/../scan")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work/sim.log" "$work/shift.vcd"

# cell, pad and clock gate models as in the scan shift test
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $work/pads.v"
python3 "$scan/chain_probes.py" "$chains" "$work"

grep -ohE '^module [A-Za-z0-9_]+' "$work/cells.v" "$work/pads.v" | awk '{print $2}' > "$work/modelled"
grep -oE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);' "$netlist" | awk '{print $1}' | sort -u | grep -vxFf "$work/modelled" \
  | awk '{print "module " $1 "; endmodule"}' > "$work/empty_cells.v" || true

{
  echo "-DFUNCTIONAL"
  echo "-I$work"
  echo "+seed=${SEED:-1}"
  echo "+window_shifts=${WINDOW_SHIFTS:-256}"
  echo "+vcd=$work/shift.vcd"
  echo "$here/shift_power_tb.sv"
  echo "$netlist"
  echo "$work/cells.v"
  echo "$work/pads.v"
  echo "$scan/scan_cells.v"
  echo "$work/empty_cells.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u | sed "s|^ *\(.*\)|$kit/sg13g2_sram/verilog/\1.v|"
} > "$work/files.f"

$SHIFT_POWER_SIM_RUN "$work/files.f" > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; exit 1; }
grep '^shift:' "$work/sim.log"
grep -q '^shift: PASS' "$work/sim.log"
if [ ! -s "$work/shift.vcd" ]; then
  echo "run_shift_power: the simulation wrote no $work/shift.vcd" >&2
  exit 1
fi
