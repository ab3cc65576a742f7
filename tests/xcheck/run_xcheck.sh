#!/bin/bash
# Four-state simulation of a netlist: no control output unknown after reset
#
# XCHECK_SIM_RUN="SIMULATOR COMMAND" tests/xcheck/run_xcheck.sh NETLIST [WORK_DIR]
# The simulator command comes from the make include, takes a file list and
# must simulate in four states.
set -euo pipefail

if [ -z "${XCHECK_SIM_RUN:-}" ]; then
  echo "run_xcheck: XCHECK_SIM_RUN names no simulator" >&2
  exit 1
fi
if [ ! -s "${1:-}" ]; then
  echo "run_xcheck: no netlist ${1:-}" >&2
  exit 1
fi
netlist=$(realpath "$1")
work=${2:-build/xcheck}
here=$(realpath "$(dirname "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work"/*.log

# Cell and pad models as in the scan shift simulation
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $work/pads.v"
grep -ohE '^module [A-Za-z0-9_]+' "$work/cells.v" "$work/pads.v" | awk '{print $2}' > "$work/modelled"
grep -oE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);' "$netlist" | awk '{print $1}' | sort -u | grep -vxFf "$work/modelled" \
  | awk '{print "module " $1 "; endmodule"}' > "$work/empty_cells.v" || true

write_files() {
  echo "-DFUNCTIONAL"
  for plusarg in "$@"; do
    echo "$plusarg"
  done
  echo "$here/xcheck_tb.sv"
  echo "$netlist"
  echo "$work/cells.v"
  echo "$work/pads.v"
  echo "$here/../scan/scan_cells.v"
  echo "$work/empty_cells.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u | sed "s|^ *\(.*\)|$kit/sg13g2_sram/verilog/\1.v|"
}
write_files > "$work/reset.f"
write_files "+check_before_reset" > "$work/control.f"

# The control run checks from power-up, before the reset, and must see
# unknowns. Otherwise the simulation is not in four states and proves nothing.
status=0
$XCHECK_SIM_RUN "$work/reset.f" > "$work/reset.log" 2>&1 &
reset_pid=$!
$XCHECK_SIM_RUN "$work/control.f" > "$work/control.log" 2>&1 &
control_pid=$!
wait $reset_pid || status=1
control_status=0
wait $control_pid || control_status=$?

echo "== reset run"
grep -E '^xcheck:' "$work/reset.log" || tail -20 "$work/reset.log"
grep -q '^xcheck: PASS' "$work/reset.log" || status=1

echo "== control run, checked before the reset"
grep -E '^xcheck: before reset' "$work/control.log" || tail -20 "$work/control.log"
if [ $control_status -eq 0 ] || ! grep -qE '^xcheck: before reset, [0-9.]+ ns:' "$work/control.log"; then
  echo "run_xcheck: the control run saw no unknown output before the reset"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "run_xcheck: FAIL"
  exit 1
fi
echo "run_xcheck: PASS"
