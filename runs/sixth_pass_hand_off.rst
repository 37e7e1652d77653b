Sixth pass: the slice's stream and the release target
======================================================

Repeated shapes in the slice's stream
-------------------------------------

The flow's merge (``def2stream.py``) reads the kit's cell streams and then each
partition's stream into the same layout. Cells of the same name are merged by
adding shapes, so every standard cell that the top and a partition both use
held each of its shapes twice, and some three times. views-1 counted 26,639
such repeats in the slice's stream. The geometry was right, but a deck that
counts shapes, or a viewer's selection, sees them.

The GDS step now runs ``flow/scripts/gds_repeats.py`` on the merged stream. It
drops a shape only where the same shape stands on the same layer of the same
cell, so nothing else changes. The view check (``view_gds.py``) compares each
partition's cells in the slice with the partition's own stream as before, and
now fails on any repeated shape.

On top-pass4's stream (gds-repeats-1):

.. code-block:: text

    gds repeats: 26639 repeated shapes dropped                       (16 s)
    view gds: l2s_bank placed 4 times, 110 cells checked against .../l2s_bank/final.gds
    view gds: l2s_tag placed 1 times, 147 cells checked against .../l2s_tag/final.gds
    view gds: brant_l2s, 203 cells, 0 repeated shapes

and on the stream as the flow left it, which the check must reject:

.. code-block:: text

    view gds: brant_l2s, 203 cells, 26639 repeated shapes
    view gds: FAIL 26639 shapes repeated within their cells

The partitions' streams hold a few repeats of their own (gds-repeats-2): 243
in bank-pass6's and 194 in tag-pass6's. About half lie in the partition's own
cell on M2 to M4, where the routed wires hold the same segment twice, and the
rest in the kit's cells, some of which draw a shape twice on one layer
(``AO21x1`` on layer 18/0, for example). The same step drops them.

The release target
------------------

``make signoff`` built the levels one after another and ran every sign-off
after the last layout. From a clean checkout that is the bank's flow (about
2.5 hours from the floorplan in bank-pass5), the tag's (about 1.5), the top's
and three sign-off runs in a row, more than a session holds. The levels are
now targets of their own (``layout-l2s_bank``, ``signoff-l2s_bank`` and so
on), so ``make -j3 signoff THREADS=5`` builds the two partitions side by side,
signs each off as soon as its layout stands, and signs off the top after both,
because the top's ``levels`` check reads their runs. Each run's exit code is
kept under ``build/signoff/``, and the target still runs every step and fails
at the end if any did. This has been read with ``make -n`` only; no release
run has used it yet.
