First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner with the scan-ready settings
(every register kept, scan and enable flops kept out, register enables turned
into clock gates), once for each candidate lane count. The count includes the
nine SRAMs and excludes nothing else.

.. list-table::
   :header-rows: 1

   * - ``LAG_LANES``
     - Cells
     - Registers
     - Area (um2, with SRAMs)
     - Worst slack before placement
   * - 6
     - 38,926
     - 8,026
     - 2,960,736
     - -3.25 ns
   * - 7
     - 41,553
     - 8,226
     - 2,982,855
     - -2.77 ns
   * - 8
     - 40,838
     - 8,329
     - 2,981,796
     - -3.49 ns

Seven lanes cost more than eight, because the last pass of a seven-lane sweep
needs five lanes with a score unit of their own where eight lanes need one.
Six lanes come nearest the planned 38,000 cells, so ``LAG_LANES`` defaults
to 6. Its latency limit is 12,500 cycles, and the testbench's workload run
measured 11,079 (``FIGURE estimate_latency_cycles``).

The slacks above are the synthesis estimate with ideal clocks and fan-out wire
loads, before any repair. They were not used to judge timing; placement was.
