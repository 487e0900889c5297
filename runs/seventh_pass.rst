..
   ============================================================================
   seventh_pass.rst  -  seventh pass: every level rebuilt, the top's ECO
   ============================================================================

=============
Seventh Pass
=============

Every level was built again from committed files in an empty build folder
(``make dtu_slice-gds dtu_slice-views dtu_setup-gds dtu_setup-views
dtu_top-synth``, then ``make dtu_top-gds``), with the threads of each
level's stages from the tree on pinned in ``mk/route.mk`` (slice 9, setup
5, top 10; synthesis, floorplan and placement 6).

1  Partitions
-------------

Both partitions came out of the rebuild with the figures of their fourth
pass: ``signoff run --record`` wrote no change to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dtu_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.010542 hold_slack_ns=0.009215 die_area_um2=4996.9 power_mw=6.5765
   SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.004606 hold_slack_ns=0.009969 die_area_um2=14216 power_mw=30.363

The routed databases' own reports (``final_summary.txt``) read setup +10.8
ps at SS and hold +9.2 ps at FF for ``dtu_setup``, and +4.4 ps and +10.0
ps for ``dtu_slice``.

2  Top Clock Tree
-----------------

The top's synthesis, placement and tree repeated the sixth pass's to the
figure (tree report at SS: port skew 53.8 ps at
``u_ingress.lane_word[30]``, 26 of 757 port registers over 5%; repair to
-106.8 ps; global route -44.4 ps at SS, -30.9 ps of hold at FF; detailed
route 3 faults).

A step that moved the leaf buffer of each port register still more than
35 ps after the mean up to its branch buffer's input, one or two levels
nearer the root, was tried first and taken out. Timed in the session that
built the tree it kept four moves and undid nine; but two of the kept
leaves went onto the merge branch's root net, and a fresh session then read
the merge branch 41 ps after the mean:

.. code-block:: text

   with the step    SS  u_gate_merge  988 registers, mean 665.1 ps   port skew 68.2 ps, 173 of 757 over
   the same tree with its four moves undone:
                    SS  u_gate_merge  988 registers, mean 649.9 ps   port skew 53.7 ps, 26 of 757 over

Swapping the nine leaf buffers of the late lane registers for their SLVT
twins on the same tree (a scratch session on the saved database) read
44.6 ps at SS with none over, so that swap went into the ECO instead
(section 3).
