.. Generated file, written by scripts/check_idle_power.tcl for run release-1.4 (make reports REPORT_RUN=release-1.4)

=========================================
Standard-cell power at full load and idle
=========================================

:Generator:  ``scripts/check_idle_power.tcl``
:Run:        release-1.4
:Scripts:    commit 95607df
:Database:   ``build/flow/6_final.odb``, SHA-256 c42448f83044d57b
:Parasitics: ``build/flow/6_final.spef``, SHA-256 98afb25f342f11a8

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
full load  1931.9    10931.9  100.0              18.193
idle       14471.9   16671.9  100.0              4.954
=========  ========  =======  =================  ==============

Idle power is 27.23% of full load, against the specification's limit of 15%.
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
Clock, trunk   223    1.982      0.006       1.988   1.982      0.006       1.988  100.0
Clock, chains  326    1.449      0.004       1.453   1.449      0.004       1.453  100.0
Clock gates    99     0.068      0.000       0.068   0.035      0.000       0.035  51.3
Clock, gated   2125   2.893      0.155       3.047   0.014      0.170       0.184  6.0
Registers      12903  4.988      0.037       5.024   1.184      0.036       1.220  24.3
Hold buffers   11500  0.346      0.000       0.347   0.005      0.000       0.006  1.6
Other cells    40415  6.254      0.013       6.268   0.051      0.018       0.069  1.1
Total          67591  17.981     0.215       18.196  4.720      0.235       4.955  27.2
=============  =====  =========  ==========  ======  =========  ==========  =====  ============

3 By unit
=========

Cell power by top-level unit is listed below in mW, largest first. The row
``top`` holds the clock trees, repair and hold buffers, gates that synthesis
named anew, and registers whose unit name synthesis dropped.

==================  =====  =========  =====  ============
Unit                Cells  Full load  Idle   Idle/full, %
==================  =====  =========  =====  ============
``top``             59267  15.514     4.010  25.8
``u_log_manager``   4559   1.251      0.445  35.6
``u_tx_fifo``       2620   0.699      0.066  9.4
``u_io_hold``       312    0.136      0.081  59.5
``u_framer``        70     0.089      0.001  1.5
``u_commit``        61     0.076      0.075  99.7
``u_compressor``    125    0.061      0.005  8.6
``u_capture``       40     0.059      0.044  74.0
``u_lane0``         33     0.054      0.033  61.2
``u_lane1``         33     0.054      0.033  62.0
``u_lane2``         33     0.051      0.033  65.0
``u_lane3``         33     0.049      0.033  67.2
``u_ack_rx``        36     0.023      0.018  78.5
``u_sts_core``      158    0.012      0.012  94.0
``u_apb_regs``      83     0.011      0.011  100.7
``u_cfg_core``      44     0.007      0.007  100.1
``u_cfg_tx``        13     0.006      0.006  100.0
``u_sts_tx``        39     0.005      0.005  95.9
``u_fwd2``          2      0.005      0.005  100.0
``u_fwd3``          2      0.005      0.005  100.0
``u_fwd0``          2      0.005      0.005  100.0
``u_fwd1``          2      0.005      0.005  100.0
``u_core_rst``      2      0.003      0.003  100.0
``u_p_rst_core``    2      0.003      0.003  100.0
``u_tx_rst``        2      0.002      0.002  100.0
``u_p_rst_tx``      2      0.002      0.002  100.0
``u_comp_select``   2      0.002      0.001  35.1
``u_packer``        2      0.002      0.001  48.1
``u_ack_rst_core``  1      0.001      0.001  100.0
``u_tx_rst_core``   1      0.001      0.001  100.0
``u_ack_rst``       2      0.001      0.001  100.0
``u_p_rst``         2      0.000      0.000  100.1
``u_restart_rst``   2      0.000      0.000  100.1
``u_core_rst_p``    2      0.000      0.000  100.1
``u_tx_rst_p``      2      0.000      0.000  100.1
Total               67591  18.196     4.955  27.2
==================  =====  =========  =====  ============
