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

``signoff run signoff/aec.toml --release -D variant=eco5 -j 10`` on commit 8c9742a, the database of run r12's sixth ECO round (``build/flow/results/asap7/aec/eco5/6_final.odb``, ``runs/full-10.rst``). Release 1.1 is that commit::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, written by the ``--record`` run before it on the same database (SIGNOFF PASS, 28 passed). ``make handoff SIGNOFF_VARIANT=eco5 VIEWS_RUN_NAME=r12`` built the views from that database and the ``--record`` run's results, and every check in it passed::

    PASS aec.lef: outline, 398 pins on their sides and layers, supply on M9, M1 to M9 covered
    PASS aec_ss.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    PASS aec_ff.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    PASS hand-off views in build/handoff: 511M

The release run was not started from a clean checkout; it ran in the working checkout at that commit, whose build folder held runs r11's and r12's databases. ``make signoff`` in its present form was not run from an empty build folder (``runs/full-10.rst``).

.. image:: route-r12.png
