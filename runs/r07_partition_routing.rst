r07 to r09: routing the partitions
==================================

Both partitions were taken from their placed databases through clock tree,
global and detailed routing, fill and GDS, and signed off.

The first detailed route of the lane (r07) missed setup by 24.8 ps at SS::

    Startpoint: next_hop_r7
    Endpoint: range_forward_r8
    worst slack max -24.8, tns max -214.8

Hold buffers on ``next_hop_r7`` lay ahead of the sixteen-entry range compare,
whose wires grew in routing. A new stage reads the extracted parasitics and
swaps cells only between Vt twins (L, R, SL), which share one layout, so
that no wire moves. It aims 20 ps past zero. Other repair moves broke
untouched nets when they were rerouted, which is why only swaps are used.

The first sign-off run of the lane then found 72 open nets and about 10,000
router and deck markers. The database had been written after parasitic
extraction, which drops the router's patches, and the global router had
removed the wires of swapped cells. Extraction now runs in a session of its
own, and the swap session checks that no net lost its wires (r08).

The first sign-off run of the update partition failed equiv, rtl, gatesim
and crossings (159 unlisted crossings): the clock-tree step had moved one
shadow SRAM's clock pin onto the nearest leaf of the ``hclk`` tree. The step
now keeps each SRAM on its own clock's tree. With a 10 ps repair margin the
update's hold into the SRAM write data came out at +2.6 ps after routing, so
its margin is 15 ps (r09).

.. list-table::
   :header-rows: 1

   * - Figure
     - lfib_lane (r08)
     - lfib_update (r09)
   * - setup slack at SS
     - +20.1 ps
     - +219.3 ps
   * - hold slack at FF
     - +4.6 ps
     - +5.6 ps
   * - clock slew at TT (limit 60 ps)
     - 43.3 ps
     - 57.0 ps
   * - clock skew, port skew
     - 28, 15 ps
     - 29, 19 ps
   * - static IR drop (limit 1.0%)
     - 0.38%
     - 0.38%
   * - SLVT share
     - 8.4%
     - 11.4%
   * - DRC markers
     - 0
     - 0

Sign-off passed every check but ``record`` on both, which needs the first
``--record`` run. The IR figures rest on the typical-only SRAM views and are
estimates. Lane hold at FF (+4.6 ps) lies at the low end of the 4 to 6 ps
kept for flat timing, and the update's clock slew is 3 ps under its limit.

.. image:: r08_lfib_lane.png
   :width: 45%

.. image:: r09_lfib_update.png
   :width: 45%

The pictures (M3 to M6) are drawn by ``flow/scripts/layout_image.py`` from
each partition's GDS. The SRAMs show as empty outlines because their kit
views have no layout.
