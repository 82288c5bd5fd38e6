Top second full pass
====================

The top of the frozen RTL on the partition views of run record r09 (written from the ECO'd
final database, one session a corner), taken to a GDS merged with that partition, and run
through ``signoff run signoff/pdr_top.toml`` with every check but drc (output folder
``build/signoff/pdr_top``, eight cores). drc was left out because the kit's deck had not ended
on the first top's GDS after more than two and a half hours (run record r08).

Flow
----

With partitions of 1,103.04 um and edge strips of 20 um, the east strip fell between two
TopMetal1 straps and the power grid stopped (``PDN-0179 Unable to repair all channels``, on
Metal1 from 4,564.32 to 4,582.08 um). Floorplans with strips of 25, 30 and 40 um all built
their grids, and the top now uses 25 um. The die is 4,602.16 x 2,876.35 um. The flow took 22
minutes, 9 of them in detailed routing, which ended with 0 violations, and its antenna repair
with 0. Fill placed 1,652,826 filler cells.

The project's diode check failed on one pin: ``u_egress_1/bc_data[53] has no diode within 50
um``, since legalization moved that diode further from its pin.

Sign-off
--------

SIGNOFF_FIGURES

What went unchecked
-------------------

drc was not run on this GDS. The clock insertion, skew and flat-timing scripts had not run on
the final layouts of both levels when this record was written.
