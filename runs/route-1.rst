=====================================================
route-1: first routed database and full sign-off run
=====================================================

The placed database of place-fix (RTL of e22fec9) was taken through the
clock trees, repair at both corners, global route, detailed route, fill,
extraction and GDS, and ``signoff run signoff/nikau_cle.toml`` judged the
result in both modes at SS, TT and FF. The stages up to global route were
made by ``make`` with the scripts of e22fec9; detailed route, fill, the
final report and the GDS were run stage by stage with the scripts of
1948b60, since the first detailed route had stopped at fill (DPL-0050, the
LVT fillers alone were offered for rows that hold RVT cells). The flow ran at
8 threads; detailed route took 61 minutes, and the sign-off run 53 minutes
at 6 cores.

.. image:: route-1.png
   :width: 640

Stage figures from the flow's own two-corner reports (reports/STAGE_summary.txt):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS, ps
     - Setup TNS SS, ns
     - Hold WNS SS, ps
     - Hold WNS FF, ps
     - Cells
   * - 5_1_tree, before repair
     - -310.1
     - -13.7
     - -70.5
     - -90.6
     - 55,602
   * - 5_cts, after repair
     - -56.7
     - -5.4
     - +8.6
     - -92.0 (lane outputs)
     - 65,409
   * - 6_1_grt
     - -66.3
     - -6.8
     - +11.7
     - -93.5 (lane outputs)
     - 67,413
   * - 6_final, extracted
     - -48.5
     - -4.8
     - -43.0
     - -75.8
     - 67,413

The FF hold misses of the lane outputs in the flow's reports come from its
two-corner session, which gives the forwarded clocks the slow corner's
latency; sign-off, one corner at a time, finds no lane output among its
hold misses. Hold repair inserted 9,640 buffers after the tree and 1,212 more at global route, most of them
on SRAM inputs, whose 50 ps hold the tree had made worse by clocking the
SRAMs 56 ps after their writers (5_1_tree hold report at FF)::

   u_io_hold.in_data[52]$_DFF_P_ -> u_io_hold.u_data_sram_0.u_ram/wd_in[52]
   clock network delay 167.2 (launch), 223.0 (SRAM), library hold time 50.0
   slack -57.5 (VIOLATED)

Sign-off (build/signoff/nikau_cle/report.json) ended in SIGNOFF FAIL with 24
checks passed. The failures::

   FAIL  routing   rules/Metal_Spacing/M4: 1, u_io_hold.u_desc_sram_0.u_ram and
                   u_io_hold.strb_read[0] at 259.932 44.184 um
   FAIL  slack     setup/func/SS: -0.032482 ns, u_log_manager.g_rotation[0].line_select[2]
                   to u_log_manager.u_bank[0].u_sram.u_ram/wd_in[102]; 37 endpoints
                   hold/func/SS: -0.04562 ns, cap_data[381] to capture_line[381]; 298 endpoints
                   hold/func/FF: -0.036758 ns, scan_in[11] to u_log_manager.channel_data[257]/SI; 725 endpoints
   FAIL  clocks    slew/func/TT: 133.07 ps (at most 60), slice_epoch[2]/CLK; 20 of 12893 pins
   FAIL  electrical slew/func/SS: 488 pins over; worst u_capture...u_first_gate.u_icg/SE 1.918 ns
   ERROR record    runs/signoff.csv has no row for nikau_cle

The causes, as read from the reports:

- Hold at the input ports: the flow's hold repair sets the input ports
  false for hold (it times them without the port budget's reference to the
  tree) and no later stage repairs them, so the capture and scan inputs
  whose registers sit on late leaves miss by up to 46 ps.
- Setup: the worst paths write the log manager's SRAMs. The skew helps them
  (select register at 324 ps, SRAM at 364 ps), but each carries up to three
  hold buffers (HB2xp67) added for the SRAM's 50 ps hold, behind a select
  register that fans out through six buffer stages.
- Electrical: ``scan_mode`` drives every clock gate's test enable with no
  buffer, because the port is under case analysis and repair_design leaves
  it alone.
- Clocks: 20 flops behind one clock gate's delay chain see a 133 ps slew.
- Routing: one M4 spacing marker at an SRAM pin.
- Record: the run was not made with ``--record``.

The project's own checks on the same database (build/checks/routeA):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock_tree
     - fails: clk_core skew 125.3 ps and insertion 415.6 ps at SS (80 and
       350 allowed), 84.3 ps and 257.6 ps at FF; clk_tx insertion 398.7 ps
       at SS
   * - lane_spread
     - passes: 56.9 ps worst lane and 81.5 ps lane to lane at SS, 30.0 and
       76.2 ps at FF
   * - idle_power
     - fails: 8.317 mW idle against 21.013 mW full load, 39.58%
   * - slvt_share
     - passes: 3.94%
   * - scan_shift
     - passes: 28 chains, 481 flops at most
   * - utilization
     - passes: 50.17%
   * - four_state
     - passes: no control output unknown

The idle-power figure now includes the clock trees and the hold buffers. Of
the 6.601 mW idle cell power that the unit report assigns, 5.279 mW falls on
cells without a unit prefix: the trees, repair and hold buffers, gates that
synthesis named anew, and registers whose unit name synthesis dropped (such as
capture_line and slice_word); 0.585 mW falls on the log manager. The report
read placement parasitics, not the SPEF, and does not yet separate the tree
from the logic, so the cause of the miss is not settled.
