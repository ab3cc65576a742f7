#!/usr/bin/env python3
"""Writes the testbench task that plants a stuck read bit in one macro of a netlist."""
import re
import sys
from pathlib import Path

netlist, out_dir = Path(sys.argv[1]), Path(sys.argv[2])

# One entry per macro, keyed by the wrapper name (map0, linebuf, ...).
sites = {}
pattern = re.compile(r"^\s*(RM_IHPSG13_(1P|2P)_\w+)\s+\\(u_core\.u_(\w+)\.\S+)\s")
for line in netlist.read_text().splitlines():
    match = pattern.match(line)
    if match:
        model = "i_SRAM_1P_behavioral_bm_bist.dr_r" if match.group(2) == "1P" \
            else "i_SRAM_2P_behavioral_bm_bist.dr_b_r"
        sites[match.group(4)] = f"dut.\\{match.group(3)} .{model}"

if len(sites) != 11:
    sys.exit(f"fault_sites: {len(sites)} macros in {netlist}, not 11")

# The two-port macros are read through port B, so the fault sits on B_DOUT.
lines = [
    "task automatic plant_fault(input string name);",
    "  case (name)",
]
for name, path in sorted(sites.items()):
    lines.append(f'    "{name}": force {path}[FAULT_BIT] = fault_value;')
lines += [
    '    default: $fatal(1, "bist: no macro %s", name);',
    "  endcase",
    "endtask",
]
(out_dir / "bist_fault_sites.svh").write_text("\n".join(lines) + "\n")
print(f"fault_sites: {', '.join(sorted(sites))}")
