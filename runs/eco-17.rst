===================================================================
eco-17: the ECO stage's shared helpers, on make-6's routed database
===================================================================

The ECO stage with its repeated code put into shared procedures, and no
change in what it does: ``net_driver`` (the net-driver loop of the output
buffers, the clock repair and the repeaters), ``iterms_centre`` (the loads'
centre of the clock repair and the repeaters), ``lay_repeaters`` (the three
chains of buffers at even shares of the way) and ``setup_path_pins`` (the
two walks over the SS setup paths under the aim). It ran ``make eco`` at 8
threads on a copy of make-6's databases up to detailed route, as eco-16
did, beside the full run make-9 (run table), whose build was later lost.

Result: ``6_3_eco.odb`` is byte for byte equal to eco-16's (MD5
3a8159b27858eb280430d2407f66d464), and ``6_3_eco.spef`` differs from
eco-16's only in its ``*DATE`` line. Every FLW message of the stage's log
equals eco-16's, stage times aside. Fill, views and sign-off were not run
on it, since their input is eco-16's.

The layout is eco-16's (runs/eco-16.png).
