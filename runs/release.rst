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

Release 1.2
===========

``signoff run signoff/aec.toml --release -D variant=eco2 -j 8`` in the working checkout on commit fff0e49, the database of run r14's third ECO round (``build/flow/results/asap7/aec/eco2/6_final.odb``, ``runs/full-12.rst``). Release 1.2 is that commit::

    SIGNOFF PASS aec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run r14 built the database with one ``make signoff`` in a clean clone with an empty build folder: the flow to GDS, the rounds ``eco1``, ``eco`` and ``eco2``, the whole sign-off (SIGNOFF PASS, 28 passed) and the own checks, which passed. The clone was made at commit 938bff8 and brought to commit ff0a27b during the flow's detailed route, before the first ECO round. The files that differ between the two (the ECO script, ``tb/pending``, ``runs/signoff.csv`` and a document) are read only by the ECO rounds and the sign-off, and the commits from ff0a27b to fff0e49 change only documents, run records and ``runs/signoff.csv``. The record check compared the run's figures with ``runs/signoff.csv``, written by a ``--record`` run on the same database in the working checkout (SIGNOFF PASS, 28 passed), and passed; ``lock`` passed in both.

``make handoff VIEWS_RUN_NAME=r14 VIEWS_SIGNOFF=build/signoff/release`` built the views from that database and the release run's results, and every check in it passed::

    PASS aec.lef: outline, 398 pins on their sides and layers, supply on M9, M1 to M9 covered
    PASS aec_ss.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    PASS aec_ff.lib: 1138 tables shifted by one amount each, 1220 port checks within 0.8 ps of the block and within budget
    PASS hand-off views in build/handoff: 482M

It ran in run r14's clone, brought to commit fff0e49, with the same build folder, and its manifest opens with::

    aec hand-off views of run r14, commit fff0e49
    database /var/cache/shipki-aec/clean-r14/build/flow/results/asap7/aec/eco2/6_final.odb, sha256 89bbeebd7a54b5f91ab627b940d44c9e7e29637042e7236c6b747fc7f9293c9a
    sign-off /var/cache/shipki-aec/clean-r14/build/signoff/release, verdict PASS

The tables of ``doc/integration.rst`` and ``runs/handoff.rst`` were not read again from these views and still hold release 1.0's figures.

.. image:: route-r14.png
