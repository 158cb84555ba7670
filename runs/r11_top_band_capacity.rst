r11: the M6 band's capacity over a partition
============================================

Run r10 overflowed in the band because the global router counted 4 of the 8
or 9 M6 tracks of a 0.57 um gcell over a partition. A probe layout with the
real partition views, the real origins and 450 nets on every other band
track showed the cause. The router takes about half the capacity of the
layer directly above each obstruction of a macro, and the partitions'
abstracts carry M5 obstructions all over the band (their own M5 wiring,
which the band rules allow). The same obstructions on cover cells, or as
top-level blockages, leave the layer above whole:

.. list-table::
   :header-rows: 1

   * - Probe
     - M6 resources
     - Overflow
   * - partition views as blocks
     - 1,438,592
     - 24,533
   * - the same views as covers
     - 1,807,879
     - 104

Removing the top's own blockages, the power straps or the partitions' M6
pins did not change the count. The other router engine (``-use_cugr``)
counted the tracks right but detoured the clock (778 ps of latency at
``u_broadcast_stage0``) and missed setup by 435.5 ps, so it was not used.

The global-route stage now turns the partition masters into covers for the
router only and back into blocks for timing, repair and the detailed router,
and it no longer lets overflow through. Global route then had no overflow,
and hold repair on its estimates took 410 buffers in about a minute.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - Hold SS / FF (ps)
     - Overflow
   * - r10 global route
     - -112.0
     - -111.1 / -114.4
     - 2,987
   * - r11 global route, before repair
     - +116.1
     - -30.5 / -24.4
     - 0
   * - r11 global route, after repair
     - +116.1
     - +6.0 / -0.1 (one endpoint)
     - 0

Detailed routing then ran. Its first pass left 2,775 violations after 36
minutes, and the second was at 1,283 with 80% done when the session's time
for runs ended, so the top has no final layout yet. The next run should
write a DRC report at each iteration, to see where the violations lie
before the full iteration budget is spent.
