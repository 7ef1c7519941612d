.. Generated file, written by scripts/check_idle_power.tcl for run release-1.1 (make reports REPORT_RUN=release-1.1)

=========================================
Standard-cell power at full load and idle
=========================================

:Generator:  ``scripts/check_idle_power.tcl``
:Run:        release-1.1
:Scripts:    commit def6786, with uncommitted changes
:Database:   ``build/flow/6_final.odb``, SHA-256 8d02ee12f979a0eb
:Parasitics: ``build/flow/6_final.spef``, SHA-256 3f359782a36837fd

Cell power is computed at the typical corner (TT) from the activity of the
workload bench (``tb/nikau_cle_tb.sv``), simulated with Verilator on the
netlist of the database above, in a full-load window and an idle window.
The SRAM macros are left out. Cells are classed as in
``scripts/power_classes.tcl``. The specification allows idle cell power of
at most 15% of full load.

1 Windows
=========

The two windows of the workload and their cell power are listed below.

=========  ========  =======  =================  ==============
Window     From, ns  To, ns   Pins annotated, %  Cell power, mW
=========  ========  =======  =================  ==============
full load  1931.9    10931.9  100.0              18.052
idle       14451.9   16651.9  100.0              4.888
=========  ========  =======  =================  ==============

Idle power is 27.08% of full load, against the specification's limit of 15%.
The check's verdict is FAIL.

2 By class
==========

Cell power by class is listed below in mW, with idle as a share of full load.
Clock buffers are split by where they stand: ahead of every gate from the tree
builder (trunk), ahead of every gate in the flow's delay and feed chains
(chains), and behind a gate (gated). The totals are sums over the cells, held
within 0.1% or 1 uW of the cell power of section 1. They can differ from it in
the last digit because the timer rounds its own design totals.

=============  =====  =========  ==========  ======  =========  ==========  =====  ============
Class          Cells  Full, dyn  Full, leak  Full    Idle, dyn  Idle, leak  Idle   Idle/full, %
=============  =====  =========  ==========  ======  =========  ==========  =====  ============
Clock, trunk   227    2.003      0.007       2.010   2.003      0.007       2.010  100.0
Clock, chains  287    1.376      0.004       1.379   1.376      0.004       1.379  100.0
Clock gates    99     0.069      0.000       0.069   0.035      0.000       0.035  51.0
Clock, gated   2059   2.869      0.152       3.021   0.015      0.167       0.182  6.0
Registers      12893  4.969      0.037       5.005   1.178      0.036       1.214  24.3
Hold buffers   9940   0.280      0.000       0.280   0.005      0.000       0.005  2.0
Other cells    40848  6.276      0.013       6.290   0.046      0.018       0.064  1.0
Total          66353  17.842     0.212       18.054  4.657      0.232       4.889  27.1
=============  =====  =========  ==========  ======  =========  ==========  =====  ============

3 By unit
=========

Cell power by top-level unit is listed below in mW, largest first. The row
``top`` holds the clock trees, repair and hold buffers, gates that synthesis
named anew, and registers whose unit name synthesis dropped.

==================  =====  =========  =====  ============
Unit                Cells  Full load  Idle   Idle/full, %
==================  =====  =========  =====  ============
``top``             58039  15.368     3.949  25.7
``u_log_manager``   4559   1.257      0.445  35.4
``u_tx_fifo``       2620   0.700      0.066  9.4
``u_io_hold``       311    0.133      0.079  59.5
``u_framer``        70     0.091      0.001  1.5
``u_commit``        60     0.074      0.074  100.1
``u_compressor``    125    0.061      0.005  8.7
``u_capture``       40     0.060      0.044  73.2
``u_lane0``         33     0.055      0.033  60.0
``u_lane1``         33     0.054      0.033  61.5
``u_lane2``         33     0.051      0.033  65.1
``u_lane3``         33     0.051      0.033  65.3
``u_ack_rx``        36     0.022      0.018  83.2
``u_sts_core``      158    0.012      0.012  95.0
``u_apb_regs``      83     0.011      0.011  100.8
``u_sts_tx``        39     0.005      0.005  96.0
``u_fwd0``          2      0.005      0.005  100.0
``u_fwd3``          2      0.005      0.005  100.0
``u_fwd1``          2      0.005      0.005  100.0
``u_fwd2``          2      0.005      0.005  100.0
``u_cfg_core``      40     0.004      0.004  100.2
``u_cfg_tx``        9      0.003      0.003  100.0
``u_tx_rst_core``   2      0.003      0.003  100.0
``u_ack_rst_core``  2      0.003      0.003  100.0
``u_p_rst_core``    2      0.003      0.003  100.0
``u_core_rst``      2      0.003      0.003  100.0
``u_tx_rst``        2      0.002      0.002  100.0
``u_p_rst_tx``      2      0.002      0.002  100.0
``u_comp_select``   2      0.002      0.001  35.2
``u_packer``        2      0.001      0.001  56.0
``u_ack_rst``       2      0.001      0.001  100.0
``u_tx_rst_p``      2      0.000      0.000  100.1
``u_p_rst``         2      0.000      0.000  100.1
``u_core_rst_p``    2      0.000      0.000  100.1
Total               66353  18.054     4.889  27.1
==================  =====  =========  =====  ============
