# ==============================================================================
# clock_tree_figures.py                 Cells and wire of each clock tree
# ==============================================================================

# Usage: openroad -python -no_init scripts/clock_tree_figures.py DATABASE
# Prints, for clk and mclk, the tree's cells by type and the routed length of
# the nets from the port to the register and macro clock pins.

import sys

import odb

if len(sys.argv) != 2:
    sys.exit("clock_tree_figures: give one database")
database = odb.dbDatabase.create()
if odb.read_db(database, sys.argv[1]) is None:
    sys.exit(f"clock_tree_figures: cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

for port in ("clk", "mclk"):
    cells = {}
    nets = length = unrouted = sinks = 0
    pending = [block.findBTerm(port).getNet()]
    while pending:
        net = pending.pop()
        nets += 1
        wire = net.getWire()
        if wire is None:
            unrouted += 1
        else:
            length += wire.getLength()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = master.getName()
            if master.isBlock() or (master.isSequential() and "lgcp" not in name):
                sinks += 1
                continue
            output = inst.getFirstOutput()
            if output is None or output.getNet() is None:
                continue
            cells[name] = cells.get(name, 0) + 1
            pending.append(output.getNet())
    print(f"clock_tree_figures: {port} {sum(cells.values())} cells, {nets} nets, "
          f"{length / dbu:.0f} um of routed wire, {unrouted} nets unrouted, {sinks} sinks")
    for name in sorted(cells):
        print(f"  {name:24s} {cells[name]:5d}")
