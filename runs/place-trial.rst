=================================================
place-trial: placement of the trial netlist
=================================================

The trial netlist (SLICES = 8, RTL of commit dbff7ec, before the slice count
was set) was taken through synthesis, floorplan, power
grid, placement, scan insertion and repair, with the CI checks, in 14.4
minutes on 8 threads. The floorplan check passed and rejected both spoiled
databases, and ``signoff run --early`` on the placed database came out
PARTIAL with every check that it runs passing.

.. image:: place-trial.png
   :width: 640

The summary report::

   setup WNS (SS)             -117.0 ps
   setup TNS (SS)           -13183.9 ps
   hold WNS (SS)                 9.3 ps
   cells                       53670
   cell area                    9155 um2
   core area                   62851 um2
   cells LVT                   18809   35.0 %
   cells RVT                   34861   65.0 %

The failing endpoints, grouped by the signal that each register drives, are
listed below (the report's own grouping; the worst of each).

==================================================  =========  =========
Endpoint group                                      Worst, ps  Endpoints
==================================================  =========  =========
``fifo_wr_word`` (log read mux into the FIFO)       -117.0     66
``resend_count``, ``ack_count``, ``sts_core_src``   -112.7     21
``link0_data`` to ``link3_data`` (lane flops)       -103.1     93
``u_capture`` (close input to its credit)           -96.8      2
``linkN_frame`` (lane outputs, ideal clocks)        -85.4      4
``store_used``, ``io_out_addr``                     -82.8      9
``io_in_ready``                                     -48.9      1
==================================================  =========  =========

Diagnosis. The read bus runs from two macro rows to the FIFO at the east edge
in one stage behind a 12:1 mux; the counters take their increment from a
compare of a message that arrives in the same cycle; the transmit reset is one
register fanning out to every transmit flop; and the input pins feed the
readies' next values through logic on the far side of the band. The lane
outputs are timed with ideal clocks, so the forwarding cells' delay is not yet
in them. The picture shows the cells crowding the band between the macro
rows, with the north-west corner and the east strip's corners nearly empty.
Repair after scan ran on the worst 10% of failing endpoints only, a CI time
budget, and the libraries held LVT and RVT only.

Next. A pipeline stage on the read bus, registered decisions ahead of the
counters, a local reset copy per lane, shorter logic behind the input pins,
full repair in the main flow, and SLVT allowed to repair within the 32%
share.

Not checked in this run: routing, clock trees, power.
