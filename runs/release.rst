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

Release 1.1 is not signed off. The requirements call a design signed off when one ``make signoff`` run from a clean checkout rebuilds every stage, the ECO rounds included, and gives SIGNOFF PASS with the project's own checks passing. No such run was made at commit 8c9742a. The verdict above was given on a database built in a working build folder: run r11's flow and first ECO round, made with the flow inputs and ``flow/eco.tcl`` of commit aa4a6f1, and run r12's five rounds, made with ``flow/eco.tcl`` of commits ad09d47 to df8d8d2 (``runs/full-10.rst``). ``make signoff`` at commit 8c9742a runs every round with that commit's ``flow/eco.tcl``, whose rules the early rounds did not have, so it does not rebuild that database. Release 1.1's RTL also keeps the fault of the core reset handshake that commit 4b8bacb mends, where a write answered with ERROR can be carried out after one short core reset.

.. image:: route-r12.png
