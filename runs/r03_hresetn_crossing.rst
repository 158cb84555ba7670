r03 to r05: the fabric reset crossing
=====================================

The first placement of ``lfib_update`` missed by 78.4 ps in ``func`` and by
2078.4 ps in ``shift`` on a single path, and the first placement of the top
missed by 44.7 ps on the same path::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_command_port.u_fabric_reset_sync.stage_first
    slack (VIOLATED) -78.4

The synchronizer that carries the fabric reset state into ``clk`` sampled
the ``hresetn`` port directly. The port carries the AHB input budget
(1.0 ns at the top, 1.03 ns at the partition, 3.0 ns in shift), and the
crossing bound is one core period, so no placement could close it.

The fix is in the RTL: ``lfib_command_port`` registers ``hresetn`` in an
``hclk`` flop (``fabric_reset_hclk_n``) and synchronizes that flop, so the
crossing starts at a register. The fabric reset reaches the ``clk`` half
one ``hclk`` cycle later, which the four-cycle minimum of ``hresetn`` covers.
All twelve bench runs pass after the change.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - WNS func (ps)
     - WNS shift (ps)
     - Hold (ps)
   * - r03
     - lfib_update
     - -78.4
     - -2078.4
     - +41.1
   * - r05
     - lfib_update
     - +157.0
     - +774.5
     - +41.0
   * - r04
     - lfib_top
     - -44.7
     - -2044.7
     - +41.8
   * - r06
     - lfib_top
     - +110.1
     - +904.6
     - +41.8

With the new view of ``u_update`` the top shows no path between ``hclk``
and ``clk`` at all, so its remaining crossing exception matched nothing
(early sign-off, exceptions) and was removed.
