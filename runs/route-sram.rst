=====================================================
route-sram: SRAM clocks fed above their leaves
=====================================================

Hold repair after the tree of route-1 inserted 10,852 buffers, most of them
on SRAM inputs, whose 50 ps hold the tree had made worse by clocking the
SRAMs after their writers. This run fed each SRAM's clock pin from the tree
net three levels above its nearest register leaf and left the SRAMs out of
the balancing passes (clock-tree script of 1948b60), from the same placed
database as route-1, with the other stages as in route-1. It was run stage
by stage at 8 threads and judged by the full sign-off run, with the build
folder given as ``-D flow=...``.

.. image:: route-sram.png
   :width: 640

The tree stage's report::

   FLW-0067 u_io_hold.u_data_sram_2.u_ram clock at 236.5 ps, registers from 289.9 to 389.4 ps
   FLW-0067 u_io_hold.u_desc_sram_0.u_ram clock at 283.8 ps, registers from 289.9 to 389.4 ps

Before and after, from the flow's reports and the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-sram
   * - Hold buffers, tree and global route
     - 10,852
     - 6,873
   * - Cells at global route
     - 67,413
     - 63,169
   * - Setup WNS at global route, SS
     - -66.3 ps
     - -78.5 ps
   * - Setup WNS, signoff, SS
     - -32.5 ps (37 endpoints)
     - -113.4 ps (180 endpoints)
   * - Hold WNS, signoff, SS
     - -45.6 ps (298 endpoints)
     - -83.1 ps (508 endpoints)
   * - Static IR drop, VDD
     - 1.89%
     - 2.43%
   * - Failed sign-off checks
     - routing, slack, clocks, electrical, record
     - routing, ir, slack, clocks, electrical, record

The worst setup path now shows the cause. The SRAM of bank 6 is clocked at
229 ps and the select register that writes it at 343 ps, so the write path
loses 114 ps::

   u_log_manager.g_rotation[6].line_select[2]$_SDFF_PN0_/CLK   0.3430
   u_log_manager.u_bank[6].u_sram.u_ram/clk                    1.1721
   slack (VIOLATED)                                           -0.1134

Three levels gave the SRAMs far more lead than their 50 ps hold needs, and
the port registers' clock spread also failed (port skew 115 ps on clk_core,
47 ps allowed). The change was withdrawn: the clock-tree script is back to
that of route-1. A later try needs the SRAM clock about 50 to 60 ps ahead of
its writers, chosen by arrival rather than by tree level.
