"""Clock points of the switchover benches: the glitch-free mux output and a sample of clk_core leaves."""

from netlist_bench import CLOCK_GATES, CORE_CLOCK

LEAF_FLOPS = 32


# Leaves of the clk_core tree to watch beside the mux output: every SRAM clock pin and clock gate,
# and flops spread over the tree from the shallowest to the deepest
def clock_points(netlist, probe):
    points = [(CORE_CLOCK + "/Y", probe)]
    leaves = netlist.clock_leaves(CORE_CLOCK, "Y")
    macros = [leaf for leaf in leaves if netlist.cells[leaf[0]].startswith("RM_")]
    gates = [leaf for leaf in leaves if CLOCK_GATES.match(netlist.cells[leaf[0]])]
    flops = sorted((leaf for leaf in leaves if leaf not in macros and leaf not in gates),
                   key=lambda leaf: (leaf[2], leaf[4], leaf[0]))
    sample = flops[::max(1, len(flops) // LEAF_FLOPS)][:LEAF_FLOPS] + flops[-1:]
    for name, pin, *_ in sorted(macros) + sorted(gates) + list(dict.fromkeys(sample)):
        points.append((f"{name}/{pin}", f"dut.\\{name} .{pin}"))
    return points, len(leaves)


def write_clock_points(out, points):
    names = ", ".join(f'"{name}"' for name, _ in points)
    lines = ["// Written by tests/switchover/clock_points.py from the netlist",
             f"localparam int CLOCK_POINTS = {len(points)};",
             "wire [CLOCK_POINTS-1:0] clock_point;",
             f"string clock_point_name [CLOCK_POINTS] = '{{{names}}};"]
    lines += [f"assign clock_point[{index}] = {reference};" for index, (_, reference) in enumerate(points)]
    (out / "clock_points.svh").write_text("\n".join(lines) + "\n")
