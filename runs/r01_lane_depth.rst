r01 and r02: write-buffer depth from the first synthesis
=========================================================

The first synthesis of ``lfib_lane`` with eight write-buffer entries gave
8,156 cells (ORFS ``synth_stat``), far short of the 20,000 planned per lane.
The write-buffer depth is the one setting that the requirements allow to
move the size (4 to 16 entries), so ``WRITE_BUFFER_DEPTH`` in ``lfib_pkg``
was set to 16, the end of the accepted range. The second synthesis gave
10,815 cells, still the nearest that the allowed range reaches. The
remaining gap is not filled: no logic is added to reach a size.

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Cells
     - SLVT
     - Outline (um)
     - WNS at placement (ps)
   * - r01
     - 8
     - 8,156
     - 16.7%
     - 69.6 x 173.1
     - +164.1
   * - r02
     - 16
     - 10,815
     - 14.4%
     - 74.3 x 173.1
     - +53.9

The worst path of r02 runs from ``next_hop_r7`` to the range forwarding
register ``range_forward_r8``, the compare over sixteen entries with
youngest-match priority::

    Startpoint: next_hop_r7[5]
    Endpoint: range_forward_r8[31]
    worst slack max 53.9

Hold at r01 (-7.9 ps, ideal clocks, input port ``req_key`` into ``key_r0``)
was repaired in the later placement stage, which adds hold buffers.
