#!/bin/bash
# Memory BIST simulation of a netlist: a clean run, one with a stuck bit and
# one with BIST_INVERT
#
# BIST_SIM_RUN="SIMULATOR COMMAND" tests/bist/run_bist_sim.sh NETLIST [WORK_DIR]
# The simulator command comes from the make include and takes a file list.
# BIST_FAULT names the macro of the second run (moment2 by default).
set -euo pipefail

if [ -z "${BIST_SIM_RUN:-}" ]; then
  echo "run_bist_sim: BIST_SIM_RUN names no simulator" >&2
  exit 1
fi
if [ ! -s "${1:-}" ]; then
  echo "run_bist_sim: no netlist ${1:-}" >&2
  exit 1
fi
netlist=$(realpath "$1")
work=${2:-build/bist_sim}
fault=${BIST_FAULT:-moment2}
here=$(realpath "$(dirname "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work"/*.log

# Cell and pad models as in the scan shift simulation: flops from the Liberty
# update by nonblocking assignment, so clock buffers of any depth do not race.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $work/pads.v"
python3 "$here/fault_sites.py" "$netlist" "$work"

grep -ohE '^module [A-Za-z0-9_]+' "$work/cells.v" "$work/pads.v" | awk '{print $2}' > "$work/modelled"
grep -oE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);' "$netlist" | awk '{print $1}' | sort -u | grep -vxFf "$work/modelled" \
  | awk '{print "module " $1 "; endmodule"}' > "$work/empty_cells.v" || true

# One file list a run, which differ only in their plusargs.
write_files() {
  echo "-DFUNCTIONAL"
  echo "-I$work"
  for plusarg in "$@"; do
    echo "$plusarg"
  done
  echo "$here/bist_tb.sv"
  echo "$netlist"
  echo "$work/cells.v"
  echo "$work/pads.v"
  echo "$here/../scan/scan_cells.v"
  echo "$work/empty_cells.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u | sed "s|^ *\(.*\)|$kit/sg13g2_sram/verilog/\1.v|"
}
write_files > "$work/clean.f"
write_files "+fault=$fault" > "$work/fault.f"
write_files "+invert" > "$work/invert.f"

# The runs go side by side.
status=0
pids=()
for run in clean fault invert; do
  $BIST_SIM_RUN "$work/$run.f" > "$work/$run.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

for run in clean fault invert; do
  echo "== $run run"
  grep -E '^bist:' "$work/$run.log" || tail -20 "$work/$run.log"
  grep -q '^bist: PASS' "$work/$run.log" || status=1
done
if [ $status -ne 0 ]; then
  echo "run_bist_sim: FAIL"
  exit 1
fi
echo "run_bist_sim: PASS"
