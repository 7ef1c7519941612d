===========================================================================
touch-1, touch-2: a closing touch-up with incremental routing (c4ed634)
===========================================================================

Cause: the ECO routes every net again after its repair. What it aimed at
then moves in its own route. Late-trim lost 20 slew pins and 355.2 ps of
clock insertion that way, and eco-9 to eco-12 lost input hold and setup.
A touch-up after the ECO works on the ECO's own extracted wires. It makes
only local edits and routes only the nets that these touch. If routing
keeps every other wire, what it measures is what sign-off reads.

First, a script outside the flow (not committed) tried the router on
late-trim's ECO database. It put one repeater on the slow net, with the
incremental global router running around the edit. The detailed router
then reported 28 violations in its first pass and none in its second, in
23 minutes. No net was left without a wire, no slew violation remained,
and every clock arrival equalled the ECO database's to 0.1 ps.

The stage (flow/touch.tcl, 6_4_touch; branch touch, c4ed634, not merged)
then does this on the ECO's database:

- trims late clock branches with the ECO's procedure, to 6 ps under the
  350 ps limit;
- keeps a cell where a hold path from its registers, or a setup path into
  them, would end under 5 ps without it (paths between two of its
  registers excepted);
- puts repeaters on nets over the slew limit;
- pads input paths under 8 ps of hold.

All edits are made in the database: through the resizer, the stage
stopped with EST-0104 while the global router followed the edits. The
ECO's procedures moved into flow/eco_procs.tcl, which both stages source.
This split was not checked by running the ECO again.

touch-1: c4ed634's stage on late-trim's ECO database, run by
``openroad flow/touch.tcl`` outside make at 8 threads::

   FLW-0138 clk_feed_137 removed: u_cfg_tx.dst_request$_SDFF_PN0_ at 352.6 ps behind it
   FLW-0153 hold 10.6 ps to rec_data[18]$_DFF_P_/D leaves no room for 20.7 ps
   FLW-0153 hold 7.7 ps to select_epoch[4]$_DFF_P_/D leaves no room for 15.9 ps
   FLW-0147 1 nets over the slew limit; 1 repeaters on 1 of them
   FLW-0155 1 delay cells on input paths, 10 input paths still missing hold
   FLW-0149 0 routing violations after the touch-up
   FLW-0152 no open nets after the touch-up
   FLW-0145 after the touch-up: 0 slew and 0 capacitance violations
   FLW-0124 clocks after the touch-up: clk_core registers at 286.7 to 355.2 ps, clk_tx up to 331.9 ps at SS

- clk_tx fell from 352.6 to 331.9 ps, and late-trim's 20 slew pins were
  mended.
- The compressor select's registers stayed at 355.2 ps: hold from them to
  ``rec_data[18]`` and ``select_epoch[4]`` left no room.
- The session then stopped in its last report. Its picture needs the
  offscreen display that make sets, and this run bypassed make. The
  database, the extraction and the figures above were written before that.
- Sign-off was not run on it.

touch-2: the same stage by ``make signoff`` on a copy of make-12's build
from its ECO database (branch touch checked out, sources dated before the
copied databases). It found no slew violation and no late branch it could
trim: the free-branch registers at 352.4 ps have no delay cell, and hold
to ``u_compressor.addr_at[54]`` left no room for the one cell it tried. It
padded one input pin and removed the wires of two nets. The detailed
router then stopped: ``DRT-1231 Pin u_tx_fifo.entry[855]$_DFF_P_/SE does
not have access point``. That pin is on a net the stage did not touch.
``signoff help closing`` (asap7, at 20,000 cells and more) names this case,
an ECO's detailed route on a routed block stopping on a pin without access
point on untouched nets, and its cure: remove those nets' wires too and
route again. The stage does not do that
yet, so touch-2 FAILED and made no database. The touch-up is not merged.
