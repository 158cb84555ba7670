f02: flat timing after the budget revision, run r17
====================================================

``make flat-timing`` read the final netlists of the top (run r17) and of
both partitions (runs s03 and s04), with one flat SPEF per corner merged
from the top's SPEF and a copy of a partition's SPEF for each instance, as
in record f01. Every driver carried parasitics.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - -19.2 / +170.0 / +243.4
     - +10.5 / +13.6 / -6.8
   * - shift
     - +347.3 / +534.5 / +640.4
     - +22.1 / +14.6 / -6.8

Flat timing still misses, by less than in record f01 (-74.0 ps of setup,
-24.3 ps of hold). The setup misses are two header inputs of the top
(``hdr_in[66]`` -19.2 ps, ``hdr_in[99]`` -16.5 ps, and ``hdr_in[117]``
-3.5 ps), which the top's own sign-off meets (+23.0 ps at SS). Flat timing
counts their input budget from the mean clock arrival over the registers
and SRAM clock pins of every level, the top's sign-off over the top's own
registers. The hold misses are four ``bc_data`` bits of the update
partition into ``u_broadcast_stage0`` at FF, worst -6.8 ps on bit 33, as in
record f01.

The revised ports, for the worst instance of each, before (record f01) and
after the revision. Budgets are from the mean clock arrival, in ps.

.. list-table::
   :header-rows: 1

   * - Partition
     - Port
     - Minimum before
     - Hold before
     - Minimum after
     - Hold after
     - Setup after
   * - lfib_lane
     - ``req_fec``
     - 0
     - +0.2
     - -15
     - +11.6 (u_lane1)
     - +273.3
   * - lfib_lane
     - ``req_key``
     - 0
     - -0.3
     - -15
     - +14.7 (u_lane0)
     - +199.4
   * - lfib_lane
     - ``req_tag``
     - 0
     - -4.8
     - -15
     - +19.0 (u_lane0)
     - +253.8
   * - lfib_lane
     - ``req_valid``
     - 0
     - +4.8
     - -15
     - +21.8 (u_lane0)
     - +286.6
   * - lfib_lane
     - ``scan_in``
     - 0
     - +5.6
     - -5
     - +9.8 (u_lane0)
     - +173.8
   * - lfib_lane
     - ``bc_credit``
     - 0
     - -0.5
     - -15
     - +7.8 (u_lane0)
     - +638.8
   * - lfib_update
     - ``bc_addr``
     - 0
     - +1.1
     - -35
     - +4.6
     - +610.9
   * - lfib_update
     - ``bc_data``
     - 0
     - -24.3
     - -35
     - -6.8
     - +613.3
   * - lfib_update
     - ``bc_table``
     - 0
     - +18.8
     - -35
     - +7.5
     - +627.0
   * - lfib_update
     - ``bc_valid``
     - 0
     - +8.9
     - -35
     - +32.5
     - +579.9

The lane's request inputs gained the 10 ps that the revision aimed at.
Three groups (lane ``bc_credit`` and ``scan_in``, the update's broadcast
outputs) were already met by the partitions and rest on the top (design
review, row P8). There the new tree balance moved the update's registers
some 36 ps later at FF, which the top's hold repair spent only in part:
``bc_data`` improved from -24.3 to -6.8 ps, ``bc_table`` lost 11.3 ps. No
per-instance exception is used. The revision is spent, so these misses
remain with the top (its hold margin toward the partitions), not with the
partition budgets. The update's ``scan_in`` (+26.7 ps) and the lane's
``bc_data`` input (+10.5 ps) are the other ports within 15 ps.
