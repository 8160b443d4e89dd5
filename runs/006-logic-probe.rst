Logic checks on the clock-tree database
=======================================

With no routed layout, the sign-off command's logic and gate-level checks
were run on the clock-tree database of the kept floorplan (RTL at
``550dcbc``), through a scratch configuration that names
``build/mnav/9_cts.def`` as the layout. This judges the netlist that the flow
makes, scan chains and clock tree included; it signs nothing off, because the
final netlist will come from the routed layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Notes
   * - size
     - pass
     - 41,619 cells
   * - structure
     - pass after one listing
     - ``ahb_htrans[0]`` is unread, since SEQ and NONSEQ are answered alike;
       it is now listed with that reason
   * - crossings
     - pass, 7 of 7
     - the configuration registers are taken as static on their reason alone
   * - equiv
     - pass, 6 of 6
     - compared with ``scan_en`` = 0
   * - gatesim
     - pass, 22 of 22
     - every bench run on the synthesized and the clock-tree netlist, from
       random starts and from all ones
   * - rtl
     - pass, 7 of 7
     - 558 of 25,700 compare points (the AHB read data) rest on 20,000
       random cycles rather than a proof
