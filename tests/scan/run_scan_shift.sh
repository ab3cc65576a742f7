#!/bin/bash
# Scan shift simulation of a stitched netlist
#
# SCAN_SIM_RUN="SIMULATOR COMMAND" tests/scan/run_scan_shift.sh NETLIST CHAIN_LIST [WORK_DIR]
# The simulator command comes from the make include and takes a file list.
set -euo pipefail

if [ -z "${SCAN_SIM_RUN:-}" ]; then
  echo "run_scan_shift: SCAN_SIM_RUN names no simulator" >&2
  exit 1
fi
for input in "$1" "$2"; do
  if [ ! -s "$input" ]; then
    echo "run_scan_shift: no $input" >&2
    exit 1
  fi
done
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=${3:-build/scan_shift}
here=$(realpath "$(dirname "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
work=$(realpath "$work")
rm -f "$work/sim.log"

# Cell and pad models from the typical Liberty, whose flops update Q by
# nonblocking assignment, so that flops behind clock buffers of different
# depths still shift in a simulation without delays.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $work/pads.v"
python3 "$here/chain_probes.py" "$chains" "$work"

# Pad fillers and corners have no pins and no model.
grep -ohE '^module [A-Za-z0-9_]+' "$work/cells.v" "$work/pads.v" | awk '{print $2}' > "$work/modelled"
grep -oE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);' "$netlist" | awk '{print $1}' | sort -u | grep -vxFf "$work/modelled" \
  | awk '{print "module " $1 "; endmodule"}' > "$work/empty_cells.v" || true

# The SRAMs' functional models, since capture reads them.
{
  echo "-DFUNCTIONAL"
  echo "-I$work"
  echo "+seed=${SEED:-1}"
  echo "$here/scan_shift_tb.sv"
  echo "$netlist"
  echo "$work/cells.v"
  echo "$work/pads.v"
  echo "$here/scan_cells.v"
  echo "$work/empty_cells.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u | sed "s|^ *\(.*\)|$kit/sg13g2_sram/verilog/\1.v|"
} > "$work/files.f"

$SCAN_SIM_RUN "$work/files.f" | tee "$work/sim.log"
grep -q '^scan: PASS' "$work/sim.log"
