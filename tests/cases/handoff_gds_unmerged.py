# Top GDS whose partition cell is empty

import sys

import klayout.db as kdb

# Place four empty partitions and two SRAMs with one box each
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("pdr_top")
partition = layout.create_cell("pdr_egress")
sram = layout.create_cell("RM_IHPSG13_1P_256x64_c2_bm_bist")
sram.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 100000, 50000))
for index in range(4):
    top.insert(kdb.CellInstArray(partition.cell_index(), kdb.Trans(index * 1200000, 0)))
for index in range(2):
    top.insert(kdb.CellInstArray(sram.cell_index(), kdb.Trans(index * 200000, 2000000)))
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}: pdr_top with four empty pdr_egress cells")
