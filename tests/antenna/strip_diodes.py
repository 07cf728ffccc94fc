"""Write a copy of a GDS without its antenna diodes.

Planted fault of the strict antenna check (make antenna-fault): every
placement of the sg13g2_antennanp cell is removed, so that the nets that
the diodes protect are left with their metal alone.

Usage: python3 strip_diodes.py IN.gds OUT.gds
"""
import sys

import klayout.db as kdb


def main():
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    cell = layout.cell("sg13g2_antennanp")
    if cell is None:
        print("strip_diodes: the GDS has no sg13g2_antennanp cell")
        return 1
    placements = sum(1 for _ in cell.each_parent_inst())
    if placements == 0:
        print("strip_diodes: the GDS places no sg13g2_antennanp")
        return 1
    layout.delete_cell(cell.cell_index())
    layout.write(sys.argv[2])
    print(f"strip_diodes: removed {placements} placements of sg13g2_antennanp")
    return 0


if __name__ == "__main__":
    sys.exit(main())
