Release 1.0
===========

``signoff run signoff/aec.toml --release -D variant=eco -j 8`` on commit 8916e10, the database of the ECO's second round on run r6 (``build/flow/results/asap7/aec/eco/6_final.odb``). Release 1.0 is that commit::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, written by the run before it on the same database, and passed. ``make handoff SIGNOFF_VARIANT=eco VIEWS_RUN_NAME=eco`` built the views from that database and its sign-off results, and every check in it passed::

    PASS aec.lef: outline, 398 pins on their sides and layers, supply on M9, M1 to M9 covered
    PASS aec_ss.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    PASS aec_ff.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget

``.ci/run`` passed on a clean clone of commit 8916e10 with an empty HOME (25.4 minutes, beside the release run and the hand-off).

The figures of ``doc/integration.rst`` and ``runs/handoff.rst`` come from these release views. The release run was not started from a clean checkout, and ``make signoff`` in its present form was not itself run (``runs/full-4.rst``).

.. image:: route.png

Release 1.1
===========

Not released. Run r11's sign-off of its second ECO round measured 43.93 mW, met hold at every corner and the clock slew limit, and failed on setup at SS (-120.8 ps on 4 endpoints) and on 80 data slew pins and one capacitance pin (``runs/full-9.rst``); neither ``--release`` nor ``make handoff`` was run on it.
