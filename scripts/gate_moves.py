#!/usr/bin/env python3
# ============================================================================
# gate_moves.py
# Tcl moves of each clock gate to its registers
# ============================================================================

import collections
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_tree_depth import GATE_PREFIX, fail, read_def, trace  # noqa: E402


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_moves.py BUILD OUT.tcl")
    def_path = Path(sys.argv[1]) / "cts.def"
    if not def_path.is_file():
        fail(f"{def_path} is missing")
    cells, nets = read_def(def_path)
    sinks = trace(cells, nets, "clk")

    # Registers of each innermost gate, and gates behind each gate
    registers = collections.defaultdict(list)
    inner = collections.defaultdict(set)
    for inst, _, master, path in sinks:
        gates = [cell for cell in path if cells[cell][0].startswith(GATE_PREFIX)]
        if gates and not master.startswith("RM_"):
            registers[gates[-1]].append(inst)
        for outer, next_gate in zip(gates, gates[1:]):
            inner[outer].add(next_gate)

    targets = {gate: (statistics.mean(cells[i][1] for i in insts), statistics.mean(cells[i][2] for i in insts))
               for gate, insts in registers.items()}
    for gate in inner:
        if gate not in targets:
            targets[gate] = (statistics.mean(targets[g][0] for g in inner[gate]),
                             statistics.mean(targets[g][1] for g in inner[gate]))

    with open(sys.argv[2], "w") as out:
        out.write("set block [ord::get_db_block]\n")
        for gate, (x, y) in sorted(targets.items()):
            out.write(f"[$block findInst {{{gate.replace(chr(92), '')}}}] setLocation {int(x)} {int(y)}\n")
    print(f"gate_moves: {len(targets)} gates written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
