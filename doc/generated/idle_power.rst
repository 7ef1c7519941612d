.. Generated file, written by scripts/check_idle_power.tcl for run release-1.2 (make reports REPORT_RUN=release-1.2)

=========================================
Standard-cell power at full load and idle
=========================================

:Generator:  ``scripts/check_idle_power.tcl``
:Run:        release-1.2
:Scripts:    commit 3e25f93
:Database:   ``build/flow/6_final.odb``, SHA-256 8fd0eebc294006c8
:Parasitics: ``build/flow/6_final.spef``, SHA-256 10bba5c9185e3b58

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
full load  1931.9    10931.9  100.0              18.121
idle       14451.9   16651.9  100.0              4.866
=========  ========  =======  =================  ==============

Idle power is 26.85% of full load, against the specification's limit of 15%.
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
Clock, trunk   227    2.013      0.007       2.020   2.013      0.007       2.020  100.0
Clock, chains  277    1.339      0.003       1.343   1.339      0.003       1.343  100.0
Clock gates    99     0.069      0.000       0.069   0.035      0.000       0.035  50.8
Clock, gated   2073   2.855      0.152       3.008   0.014      0.167       0.182  6.0
Registers      12893  4.955      0.037       4.992   1.178      0.036       1.214  24.3
Hold buffers   11658  0.378      0.000       0.378   0.005      0.001       0.006  1.5
Other cells    40755  6.299      0.016       6.315   0.046      0.022       0.068  1.1
Total          67982  17.908     0.215       18.124  4.631      0.237       4.868  26.9
=============  =====  =========  ==========  ======  =========  ==========  =====  ============

3 By unit
=========

Cell power by top-level unit is listed below in mW, largest first. The row
``top`` holds the clock trees, repair and hold buffers, gates that synthesis
named anew, and registers whose unit name synthesis dropped.

==================  =====  =========  =====  ============
Unit                Cells  Full load  Idle   Idle/full, %
==================  =====  =========  =====  ============
``top``             59668  15.440     3.927  25.4
``u_log_manager``   4559   1.255      0.445  35.5
``u_tx_fifo``       2620   0.700      0.066  9.4
``u_io_hold``       311    0.133      0.079  59.5
``u_framer``        70     0.091      0.001  1.5
``u_commit``        60     0.074      0.074  100.2
``u_compressor``    125    0.062      0.005  8.6
``u_capture``       40     0.059      0.044  73.5
``u_lane0``         33     0.054      0.033  61.0
``u_lane1``         33     0.054      0.033  61.9
``u_lane2``         33     0.051      0.033  65.7
``u_lane3``         33     0.051      0.033  65.7
``u_ack_rx``        36     0.023      0.018  81.1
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
``u_p_rst_core``    2      0.003      0.003  100.0
``u_core_rst``      2      0.003      0.003  100.0
``u_ack_rst_core``  2      0.003      0.003  100.0
``u_tx_rst``        2      0.002      0.002  100.0
``u_p_rst_tx``      2      0.002      0.002  100.0
``u_comp_select``   2      0.002      0.001  35.0
``u_packer``        2      0.001      0.001  48.3
``u_ack_rst``       2      0.001      0.001  100.0
``u_tx_rst_p``      2      0.000      0.000  100.1
``u_p_rst``         2      0.000      0.000  100.1
``u_core_rst_p``    2      0.000      0.000  100.1
Total               67982  18.124     4.868  26.9
==================  =====  =========  =====  ============
