#!/usr/bin/env python3
"""Writes the chain sizes and the flop probes of the scan testbench from a chain list."""
import sys
from pathlib import Path

chain_list, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
chains = {}
for line in chain_list.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    chain, position, instance, group = line.split()
    if group == "latch":
        continue
    chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", "")))

if sorted(chains) != [0, 1, 2, 3]:
    sys.exit(f"chain_probes: chains {sorted(chains)} in {chain_list}, not 0 to 3")

lengths = [len(chains[c]) for c in range(4)]
sizes = [
    f"localparam int CHAIN_LENGTH [4] = '{{{', '.join(map(str, lengths))}}};",
    f"localparam int MAX_LENGTH = {max(lengths)};",
]
(out_dir / "scan_chain_sizes.svh").write_text("\n".join(sizes) + "\n")

# Bit 0 is the flop next to scan_in. Netlist names are escaped identifiers.
probes = []
for c in range(4):
    for bit, (_, instance) in enumerate(sorted(chains[c])):
        probes.append(f"assign chain_state[{c}][{bit}] = dut.\\{instance} .Q;")
(out_dir / "scan_chain_probes.svh").write_text("\n".join(probes) + "\n")
print(f"chain_probes: lengths {lengths}")
