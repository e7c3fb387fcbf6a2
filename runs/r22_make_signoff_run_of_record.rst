R22 make signoff: release 1.0.1 with every own check
====================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 5ef41e2 (the 1.0.1 release and
its record) with an empty build folder, an empty HOME and the locked limits beside the clone, 8
threads a stage, started at 19:36 and run from synthesis to both verdicts without a stop (ended
23:11). 5ef41e2 changes no stage input against 698f3f3, the commit of R21, and holds R21's
generated offset and pin tables, so the run was expected to repeat R21 and pass the table
comparisons that R21 failed.

Result
------

.. code-block:: text

   SIGNOFF PASS fiddlehead_bmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks: all passed
   signoff exit 0, own checks exit 0

Every own check passed in the same run, 282 PASS lines and no FAIL among them. The two that failed
in R21 now pass:

.. code-block:: text

   PASS offset_plan 20 entries within 20 ps of their plan at every sink
   PASS offset_table doc/offsets.rst matches build/flow/final.odb (21 entries)
   PASS pin_table doc/pins.rst matches build/flow/final.odb (2289 ports)
   handoff_views: 44 items, 0 failed

The figures repeat R21's. Setup is +15.1 ps at SS, hold +5.0 ps at FF, +9.9 ps at TT and +17.1 ps
at SS, in both modes. The ECO's views before and after its repair, its 67 new cells and one
resized cell, core_clk's skew of 54.4 ps and insertion of 295.2 ps at SS, the tree slew of 83.8,
83.2 and 86.7 ps at SS, TT and FF, the clock pins at 48.5 ps at TT, the IR drop of 2.71% and the
power of 166.45 mW are all R21's. runs/signoff.csv came out unchanged, and the record check was not
compared because the run wrote it (N/A record). The GDS and the SPEF files differ from R21's only in
their time stamps, so their hashes differ.

R22's routed database is the start database of the release 1.1 ECO. The ECO was developed on R21's
database, which gives the same figures (runs, R23).
