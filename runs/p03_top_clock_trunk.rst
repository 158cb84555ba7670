p03: the top's clock trunk, tried on the placed top
===================================================

The top's tree stage now builds ``clk`` as a designed trunk (specification,
section Clock distribution) in place of the stock tree, which releases 1.0
and 1.1 balanced at FF with delay buffers on 526 leaves and then, after
routing, with an ECO that delayed the leaves lying early at SS. The trunk
was tried four times on the placed top of release 1.0
(``4_2_place_detail.odb`` of run c01, with the partitions' views of release
1.0), in a scratch folder, one session each at 3 threads, judging each
trial by the tree stage's placement estimates. The fourth is the committed
stage, which the top's full run p04 then ran on its own placement with
the new partition views and gave the same figures within 1.5 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Result
     - Cause and next step
   * - t1
     - taps on the band at each channel's middle, unbuffered arms of 86
       and 131 um, the synchronizer in channel 0's tree, the two-kind
       delay solved exactly and rounded
     - the lanes got 10 delay buffers and came 123 ps late at SS; hold
       repair stopped at its buffer limit (RSZ-0060, 8,350 buffers)
     - the exact solution asked for a negative count of one kind, and
       rounding kept the other; the tree builder moved each tap to the
       middle of its registers, tap 0 to x 39 over the update partition
       (legalized at y 132.6, 42 um off)
   * - t2
     - a buffer halfway along each long arm, taps at the channels' feet
       in the margin
     - channel 0's registers at 513.5 ps at SS, channel 3's at 405.1 ps
     - the taps stood where trunk buffers stood and were legalized onto
       the band; the synchronizer pulled channel 0's tree west
   * - t3
     - a margin row for each level, feet in the margin and taps below
       the fences, the trunk legalized and fixed before the taps' trees,
       the synchronizer on a tap of its own fed from the channels' west
       branch; delays searched over counts up to 16 of each kind
     - channels at 376.5, 351.6, 348.6 and 367.6 ps at SS, the
       synchronizer at 342.9 ps; hold before repair -50.6 ps
     - the small trees of channels 1 and 2 (79 registers against 655)
       come early, some 19 ps ahead of the lanes they feed (review row
       T2); the synchronizer's feed slowed channel 0's foot (row T9)
   * - t4
     - designed delays at the feet of groups that lie early against the
       latest group, the synchronizer's foot on the update partition's
       chain
     - the top's 1,470 registers from 361.3 to 372.5 ps at SS and 218.5
       to 232.2 ps at FF; lanes 5 ps late at SS and 9 ps at FF, the
       update partition within 1 and 12 ps
     - committed

The fourth trial's balance report (``reports/clock_balance.txt``)::

    channel 1: 79 registers at 349.3 ps (SS), 212.5 ps (FF), 0 BUFx2_ASAP7_75t_R and 1 BUFx4_ASAP7_75t_SL at its foot
    channel 2: 79 registers at 348.6 ps (SS), 212.0 ps (FF), 0 BUFx2_ASAP7_75t_R and 1 BUFx4_ASAP7_75t_SL at its foot
    synchronizer: 2 registers at 328.7 ps (SS), 209.7 ps (FF), 0 BUFx2_ASAP7_75t_R and 2 BUFx4_ASAP7_75t_SL at its foot
    update's branch: 1 BUFx2_ASAP7_75t_R, 0 BUFx4_ASAP7_75t_SL (1 cells)
    SS: 1470 registers of the top from 361.3 to 372.5 ps, mean 367.5 ps
    FF: 1470 registers of the top from 218.5 to 232.2 ps, mean 221.8 ps
    clock cells of clk: BUFx12_ASAP7_75t_L 25 BUFx12_ASAP7_75t_SL 5 BUFx4_ASAP7_75t_SL 4 BUFx2_ASAP7_75t_R 1 BUFx12_ASAP7_75t_R 39 BUFx8_ASAP7_75t_R 99

Against the stock tree
----------------------

.. list-table::
   :header-rows: 1

   * - Figure, tree stage on placement estimates
     - stock tree (run r18's stage, as in c01)
     - trunk (trial t4)
   * - mean of the top's registers, SS / FF
     - 551.2 / 328.6 ps
     - 367.5 / 221.8 ps
   * - spread of the top's registers at FF
     - 322.6 to 337.4 ps over its 140 leaves
     - 218.5 to 232.2 ps over its 1,470 registers
   * - cells of ``clk``
     - 784, of them 526 delay buffers at leaves and 32 ahead of the
       partitions' pins
     - 173, of them 5 designed delays
   * - hold buffers added by the stage
     - 1,825
     - 621

The stock tree's port register skew at SS came only from the ECO after
routing (40.3 ps, record c01); the trunk's is read on the routed top of run
p04. Not run in the trials: routing, extraction, flat timing.
