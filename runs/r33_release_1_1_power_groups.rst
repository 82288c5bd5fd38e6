Release 1.1's partition rebuilt for its power groups (r33)
=========================================================

Run r33 rebuilt release 1.1's partition with the flow of commit 1fd1d07 on an empty build
folder: ``make egress-cts NUM_CORES=8`` (13 minutes), then ``make signoff-build NUM_CORES=6``
from the tree step (214 minutes beside the compact variant's runs), and judged its power alone
with ``signoff run signoff/pdr_egress.toml --only power -j 3`` (1,654 s, log excerpt in
``runs/signoff/r33_power_release_1_1.txt``):

.. code-block:: text

   PASS  power        5 of 5 items passed, 1654 s
   groups (mW): power_mw=39.706, clock_power_mw=21.383, sequential_power_mw=13.655,
     combinational_power_mw=1.474, macro_power_mw=3.194

The total equals r29's 39.706 mW. The later stages ran on six threads where r29 used eight, so
the databases were not compared with r29's by checksum. The routed partition before the ECO
holds 300.9 mm of clock wire and 105.64 pF of clock net capacitance at the slow extraction
(``make clock-census``; run record r32 compares it with the compact partition).

What was not run
----------------

The top of release 1.1 was not rebuilt, so its power groups were not measured again. Its total
of 183.86 mW stands from r29. No other check of sign-off ran on this rebuild.
