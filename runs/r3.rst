Run r3: first clock tree and routing
====================================

Run r3 took the placed design of commit 2b38a7b, with the scan chains stitched, through the clock tree, global
and detailed routing, at 8 threads (41 minutes). The two window SRAMs and the two field SRAMs were each stacked in
abutment.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - clock tree, after repair
     - +2.2 ps
     - +9.9 ps
     - 1,378 hold buffers
   * - global route
     - +1.6 ps
     - +10.0 ps
     - overflow 0, M2 32.5% and M3 31.7% of resources used
   * - detailed route
     - not timed
     - not timed
     - 2 violations left after 60 iterations

The router's report::

    violation type: Metal Spacing
        srcs: inst:u_window_sram0.u_macro net:u_window_fill.sram1_read_data\[0\]
        bbox = (48.2800, 47.9040) - (48.3160, 47.9520) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_field_sram0.u_macro net:field1_read_data\[0\]
        bbox = (208.9800, 43.1040) - (209.0040, 43.1520) on Layer M4

Cause and fix
-------------

In each stacked pair the upper macro's lowest read-data pin sits 48 nm above its edge, and the lower macro's M4
obstruction is wide metal, for which the technology LEF asks 72 nm of spacing. Every wire onto that pin was 24 nm
short. The macro script now leaves one M4 pitch (48 nm) between stacked SRAMs (run r4).

A full sign-off run on this database, finished by hand to GDS as a trial, also failed the RTL comparison on 638
registers and 4 outputs (see r4) and missed hold on one scan input by 4 ps at FF.
