Partition global routing: routes past the SRAMs
===============================================

The overflow of record r04 was not a shortage of tracks in the logic. Of the 1,238 vertical
overflow entries in the congestion report, 1,173 read::

    comment: capacity:0 usage:1 overflow:1

They stood in columns of 17 gcells from 100.8 to 223.2 um, over payload bank 1 (105.84 to
224.62 um), and from 396.0 to 518.4 um over bank 0. The SRAMs' LEF obstructs Metal1 and
Metal3 over the whole macro and leaves no Metal2 or Metal4 track clear over their full
height, so a net cannot cross a bank vertically. The only ways past were the east channel and
the 5.28 um die margin on the west. The placer had put cells of 74 nets on both sides of a
payload bank, far from the east channel. For example, the output buffer of ``egress_data[33]``
stood above bank 1 at (240, 296) um while its port is at (239, 0) um. The router detoured such a
net through the east channel only when a pin lay east of about 336 um, and it filled the west
margin (``capacity:10 usage:11``).

Four changes followed, each with its reason in the partition's flow settings:

- The core starts 45.6 um inside the die's west edge, with the die unchanged, so a channel
  without rows runs past the west end of every SRAM. The SRAMs still stand against the core's
  west edge.
- The macro placer's halo is the 10 um keep-out, since its default of 40 um no longer fitted.
- The global-route layer adjustment went from 0.3 to 0.1 on every layer. At 0.3 the derated
  resources were 33 to 35% lower, and the few overflows with capacity left sat in the full east
  channel beside bank 0.
- The 38 rows of the east channel beside payload bank 0 were removed. With the first three
  changes alone, 154 overflows remained there, all on nets across bank 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r04)
     - First three changes
     - All four
   * - Global-route overflow (gcells)
     - 1,307
     - 154
     - 0
   * - Global-route usage
     - 37.8%
     - 28.0%
     - 27.9%
   * - Setup WNS after the tree and repair (ns)
     - -0.033
     - -0.038
     - 0.000
   * - Hold after repair
     - met
     - -0.115 ns
     - met, 464 buffers
   * - Placed utilization
     - 49.5%
     - -
     - 52.4%

After the clean global route, the repair step of the same stage stopped advancing with 1,683
nets left and was stopped after 15 minutes, so this run has no routed database and no
post-route timing. The next run skips that repair, because the tree's repair had met setup and
hold. The logic area of the core is now 1,019,000 um2, below the 1,076,800 um2 that the outline
was sized for, so utilization after the tree rises to 60.4% against the 54% target. The east
channel beside bank 0 is now about 75 um wide rather than the plan's 115 um. A die 40.32 um
wider would restore both, at the cost of the top's floorplan, and was not run.

A run with these settings and the repair after global routing skipped routed globally with the
diodes of the antenna repair placed (86 diodes for 124 violations), and then stayed in the
incremental global route that follows the diodes for over 20 minutes. It was still running when
this record was written, so detailed routing has not started on any database.
