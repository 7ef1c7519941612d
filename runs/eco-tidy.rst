=====================================================
eco-tidy: the ECO's repeater and tree walks shared
=====================================================

The ECO script had two copies of the code that lays repeaters from a net's
driver toward a group of its loads (the clock repair's feeds and the
repeaters on nets that are slow on extracted wires), walked the clock tree
below a cell in two procedures, and found its own clock-repair buffers by
scanning every instance name. Commit e304fc9 puts the repeaters into one
procedure, ``repeat_to_loads``, lets ``sinks_below`` walk the tree with
``tree_nets_below``, and takes the clock-repair buffers by the repair's own
counter. Nothing else was changed.

The ECO stage of e304fc9 was run once, outside make, at 8 threads, on a
copy of free-trim-4's routed database (``6_2_route.odb``, make-12's, which
make-13 repeated byte for byte)::

   FLOW_BUILD=<copy> openroad -no_init -no_splash -exit flow/eco.tcl

Its log gives the same counts as free-trim-4's::

   [INFO FLW-0146] 1 register clock pins moved down from inner tree nets
   [INFO FLW-0126] 8 weak clock cells upsized; 16 buffers on 10 clock nets with slow pins
   [INFO FLW-0147] 739 clock pins below the clock repair's buffers read 25.0 ps later
   [INFO FLW-0139] 19 delay cells removed from branches ending after 332.0 ps
   [INFO FLW-0142] 250 nets over 280.0 ps on extracted wires before design repair; 45 repeaters on 39 of them that it left
   [INFO FLW-0114] 0 routing violations after the ECO

Its ``6_3_eco.odb`` is byte for byte free-trim-4's (MD5
944b75c6ab855ff3134dc4093a781107), and its ``6_3_eco.spef`` differs only in
the date line of the header. The later stages were not run, since their
inputs are the same. Sign-off and the own checks were not run on this
trial's database, which equals free-trim-4's.
