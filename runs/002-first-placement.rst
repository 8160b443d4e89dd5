First placement
===============

The first full RTL (eight lanes then) was placed on the estimated outline
(core 2,414 x 1,609 um) with scan flops and stitched chains, and timed at
ss_100C_1v60 with ideal clocks, 5% derates and 0.35 ns uncertainty.

The worst paths::

    ahb_haddr[3] -> u_register_file.ahb_hrdata[18]           -2.781 ns
    u_complex_correlator.pi_tq[0] -> term_xi[31]             -1.517 ns
    u_lag_array.valid_sum -> g_lane[7].u_lane.sum_v[34]      -1.471 ns
    ahb_hresetn -> u_fabric_reset_core.stage2 (recovery)     -0.549 ns

The read path started at an AHB input with an 11 ns budget and ran through
the address decode, a select fan-out of five buffer stages across the
register file and the 128-word read mux into the read-data register. The read
mux was moved into the data phase: the address phase now only registers a
one-hot word select, and the data phase drives ``ahb_hrdata`` from the
registers. The interface document was changed with it (a read returns the
value current in its data phase).

The fabric reset crossing lost 11 ns of its 11.764 ns bound to the AHB input
budget. The core now takes the fabric reset from an ``hclk`` register.

Taking the full and half adder cells out of synthesis moved the lane paths
from -2.53 to -1.38 ns, for about 3,000 more cells.

.. list-table::
   :header-rows: 1

   * - Placement
     - Lanes
     - WNS func (ns)
     - TNS func (ns)
     - Shift
     - Utilization
   * - before
     - 8
     - -2.781
     - -157.7
     - met
     - 39%
   * - after
     - 6
     - -1.382
     - -17.3
     - met (+2.087)
     - 39.2%

The remaining paths run from the P envelope broadcast register into the
lanes' first multiplier stage, because the lanes are spread along the channels
between the SRAM rows.
