f01: flat timing across the levels, run r15
===========================================

``make flat-timing`` read the final netlists of the top (run r15) and of
both partitions (runs s01 and s02), linked the top, and read one flat SPEF
per corner that ``scripts/flat_spef.py`` merges from the top's SPEF and one
copy of a partition's SPEF for each instance. Every driver carried
parasitics. The constraints were the top's of the mode, with the clock
crossings inside ``u_update`` given that partition's own exceptions, and
the same derates and uncertainty as sign-off.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - -74.0 / +141.8 / +251.4
     - +1.6 / -11.5 / -24.3
   * - shift
     - +388.9 / +562.2 / +659.3
     - +1.6 / -11.0 / -24.3

The one setup miss is the top's own header input (``hdr_in[109]``), as in
the top's sign-off run. Hold misses at FF lie mostly on the update
partition's broadcast outputs into the top's stage 0 registers.

Each partition port below carries its budget from the partition's own
constraints (input or output delay from the mean clock arrival, maximum and
minimum) and the worst flat slack over the partition's leaf pins behind
the port, over every corner, in the instance named. This is the table that
the one budget revision starts from.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 10 10 9 10 10 9

   * - Partition
     - Port
     - Direction
     - Max budget (ps)
     - Setup slack (ps)
     - Copy
     - Min budget (ps)
     - Hold slack (ps)
     - Copy
   * - lfib_lane
     - ``bc_addr``
     - input
     - 200
     - 515.6
     - u_lane1
     - 20
     - 44.6
     - u_lane3
   * - lfib_lane
     - ``bc_credit``
     - output
     - 200
     - 626.8
     - u_lane0
     - 0
     - -0.5
     - u_lane3
   * - lfib_lane
     - ``bc_data``
     - input
     - 200
     - 460.9
     - u_lane1
     - 20
     - 37.1
     - u_lane3
   * - lfib_lane
     - ``bc_table``
     - input
     - 200
     - 542.3
     - u_lane1
     - 20
     - 50.1
     - u_lane2
   * - lfib_lane
     - ``bc_valid``
     - input
     - 200
     - 193.1
     - u_lane1
     - 20
     - 94.9
     - u_lane3
   * - lfib_lane
     - ``req_fec``
     - input
     - 430
     - 323.5
     - u_lane1
     - 0
     - 0.2
     - u_lane2
   * - lfib_lane
     - ``req_key``
     - input
     - 430
     - 250.9
     - u_lane1
     - 0
     - -0.3
     - u_lane2
   * - lfib_lane
     - ``req_ready``
     - output
     - 530
     - 256.0
     - u_lane2
     - 0
     - 71.6
     - u_lane3
   * - lfib_lane
     - ``req_tag``
     - input
     - 430
     - 294.2
     - u_lane1
     - 0
     - -4.8
     - u_lane2
   * - lfib_lane
     - ``req_valid``
     - input
     - 430
     - 342.2
     - u_lane1
     - 0
     - 4.8
     - u_lane2
   * - lfib_lane
     - ``res_corrected``
     - output
     - 530
     - 224.6
     - u_lane2
     - 0
     - 81.8
     - u_lane3
   * - lfib_lane
     - ``res_exception``
     - output
     - 530
     - 268.3
     - u_lane2
     - 0
     - 54.7
     - u_lane3
   * - lfib_lane
     - ``res_next_hop``
     - output
     - 530
     - 262.1
     - u_lane2
     - 0
     - 58.3
     - u_lane3
   * - lfib_lane
     - ``res_push``
     - output
     - 530
     - 291.8
     - u_lane2
     - 0
     - 57.2
     - u_lane3
   * - lfib_lane
     - ``res_push_label``
     - output
     - 530
     - 269.4
     - u_lane2
     - 0
     - 51.8
     - u_lane3
   * - lfib_lane
     - ``res_swap_label``
     - output
     - 530
     - 267.6
     - u_lane2
     - 0
     - 50.2
     - u_lane3
   * - lfib_lane
     - ``res_tag``
     - output
     - 530
     - 243.8
     - u_lane2
     - 0
     - 51.0
     - u_lane3
   * - lfib_lane
     - ``res_valid``
     - output
     - 530
     - 218.9
     - u_lane2
     - 0
     - 83.5
     - u_lane3
   * - lfib_lane
     - ``rst_n``
     - input
     - 200
     - 454.6
     - u_lane0
     - 20
     - 55.3
     - u_lane3
   * - lfib_lane
     - ``scan_in``
     - input
     - 530
     - 196.7
     - u_lane1
     - 0
     - 5.6
     - u_lane2
   * - lfib_lane
     - ``scan_out``
     - output
     - 530
     - 153.8
     - u_lane2
     - 0
     - 109.1
     - u_lane3
   * - lfib_update
     - ``ahb_addr``
     - input
     - 1030
     - 479.5
     - u_update
     - 0
     - 74.2
     - u_update
   * - lfib_update
     - ``ahb_burst``
     - input
     - 1030
     - 
     - 
     - 0
     - 
     - 
   * - lfib_update
     - ``ahb_prot``
     - input
     - 1030
     - 
     - 
     - 0
     - 
     - 
   * - lfib_update
     - ``ahb_rdata``
     - output
     - 1030
     - 705.1
     - u_update
     - 0
     - 65.1
     - u_update
   * - lfib_update
     - ``ahb_ready``
     - input
     - 1030
     - 510.6
     - u_update
     - 0
     - 86.0
     - u_update
   * - lfib_update
     - ``ahb_readyout``
     - output
     - 1030
     - 758.7
     - u_update
     - 0
     - 78.9
     - u_update
   * - lfib_update
     - ``ahb_resp``
     - output
     - 1030
     - 706.3
     - u_update
     - 0
     - 101.6
     - u_update
   * - lfib_update
     - ``ahb_sel``
     - input
     - 1030
     - 523.3
     - u_update
     - 0
     - 80.9
     - u_update
   * - lfib_update
     - ``ahb_size``
     - input
     - 1030
     - 611.4
     - u_update
     - 0
     - 78.5
     - u_update
   * - lfib_update
     - ``ahb_trans``
     - input
     - 1030
     - 517.0
     - u_update
     - 0
     - 83.1
     - u_update
   * - lfib_update
     - ``ahb_wdata``
     - input
     - 1030
     - 663.8
     - u_update
     - 0
     - 71.2
     - u_update
   * - lfib_update
     - ``ahb_write``
     - input
     - 1030
     - 683.2
     - u_update
     - 0
     - 78.7
     - u_update
   * - lfib_update
     - ``bc_addr``
     - output
     - 200
     - 584.4
     - u_update
     - 0
     - 1.1
     - u_update
   * - lfib_update
     - ``bc_credit``
     - input
     - 400
     - 299.0
     - u_update
     - 20
     - 142.7
     - u_update
   * - lfib_update
     - ``bc_data``
     - output
     - 200
     - 647.7
     - u_update
     - 0
     - -24.3
     - u_update
   * - lfib_update
     - ``bc_table``
     - output
     - 200
     - 581.7
     - u_update
     - 0
     - 18.8
     - u_update
   * - lfib_update
     - ``bc_valid``
     - output
     - 200
     - 612.6
     - u_update
     - 0
     - 8.9
     - u_update
   * - lfib_update
     - ``hresetn``
     - input
     - 1030
     - 606.0
     - u_update
     - 0
     - 84.5
     - u_update
   * - lfib_update
     - ``rst_n``
     - input
     - 200
     - 71.7
     - u_update
     - 20
     - 220.3
     - u_update
   * - lfib_update
     - ``scan_in``
     - input
     - 530
     - 226.1
     - u_update
     - 0
     - 23.0
     - u_update
   * - lfib_update
     - ``scan_out``
     - output
     - 530
     - 252.9
     - u_update
     - 0
     - 76.1
     - u_update
