Fifteenth pass: the tag's read address, and the top of the mended RTL
=====================================================================

The fourteenth pass left the tag 0.03 ps short of setup on one read address
and the top of the mended RTL (``3ba5a52``) unbuilt. This pass gives the tag's
ECO stage the top's threshold swaps (commit ``42cc5ae``) and builds the top in
the release clone rel5 (release-5, runs/release_runs.rst). Figures are the
flow's own unless a sign-off run is named. The clones and the trial worktree
ran with their folders outside the repository.

The tag's read address: tag-15
------------------------------

tag-signoff-21 failed on one path, ``iss_source[1]`` to
``u_arrays.g_pair[2].u_tag.u_macro/raddr_in[5]``. Read on tag-14's final
database and parasitics at SS, with the parasitics read ahead of the
constraints as sign-off reads them, the path stood at -0.13 ps, and its cells
of the low flavour had 34 ps of hold to spare at FF:

.. code-block:: text

    cell           master                 delay at SS   hold slack at FF at its output
    input3598      BUFx6f_ASAP7_75t_SL       20.8          4.5
    _20284_        OAI21x1_ASAP7_75t_L       18.9         34.4
    _20285_        AO221x1_ASAP7_75t_L       42.3         34.4
    _20286_        AO21x1_ASAP7_75t_L        33.1         34.4
    _20287_        OAI21x1_ASAP7_75t_SL      15.9          4.5
    _20288_        INVx4_ASAP7_75t_SL        23.2          4.5
    place2311      BUFx2_ASAP7_75t_SL        37.9         15.1
    hold_end4571   HB2xp67_ASAP7_75t_L       77.2         32.7

The ECO's own sizing on the routed wires had read 3.7 ps of setup there (its
third round), and so left it at its 3 ps margin. It reads the constraints
ahead of the parasitics, which moves the input budgets' reference.

Commit ``42cc5ae`` ends the tag's ECO stage with ``eco_vt.tcl``, the top's
swaps of threshold flavour in place, on the tag's own routed database. The
parasitics come from a session of their own (``extract.tcl``), because
extraction drops the router's patches from the database in memory. A swap
keeps the cell's outline and pins, so nothing is routed again. The tag takes
the top's margins, 5 ps of setup and 3 ps of hold. The bank signs off without
the step (bank-signoff-17) and does not run it.

tag-15 ran the new steps, then the final stage, the GDS and the views, on
tag-14's ECO database (``7_eco.odb`` of rel5, which the same ``eco.tcl`` made at
five threads) in a worktree of the commit, at four threads:

.. code-block:: text

    before the swaps:  SS setup -0.1, hold 12.5     FF setup 98.8, hold 4.0
    round 1:           5 cells to faster flavours, none for slew or hold
                       (_18010_ AO21x1, _20284_ OAI21x1, _20285_ AO221x1, _20318_ OR3x1, _26461_ SDFHx1: L to SL)
    round 2:           no swap
    final stage:       SS setup +7.2 (tag-14: +0.3), hold 12.5     FF hold 4.0 (as tag-14)

The views moved by 7.2 ps at most, on ``iss_source[1]``'s setup at SS (4.8 at
TT, 2.1 at FF). ``iss_addr[26]``'s hold check rose by 2.9 ps at SS and 0.2 ps
at FF, and no other value moved by more than 0.02 ps. The LEF did not change.

tag-signoff-23 passed every check but one: slack passed (setup +7.1 ps, hold
+2.9 ps), and the check failed only because the pending row for the old miss
had nothing left under it. With the row removed, tag-signoff-24 passes:

.. code-block:: text

    SIGNOFF PASS l2s_tag: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.00708 hold_slack_ns=0.002924  port skew 18.3 ps, clock slew 45.1 ps, static drop 0.85%

Scan shift passes through the tag's chains of tag-15's netlist (scan-tag-15),
with ``_26461_``, a scan flop, now of the super-low flavour.

The tag from an empty folder: tag-16
------------------------------------

tag-16 ran ``make signoff-l2s_tag THREADS=5`` in a fresh clone of ``42cc5ae``
with an empty ``build/``, from synthesis, in about 1 hour 45 minutes beside the top's
route. Its final DEF, netlist, LEF and three Liberty views are byte for byte
tag-15's, and its GDS differs from tag-15's only in the date records of the
library and its structures (148 ``BGNSTR`` and one ``BGNLIB``). So ``make``
from committed files rebuilds the tag that tag-signoff-24 passed, although
tag-15 took its ECO database from rel5.
tag-signoff-25, the whole sign-off of tag-16 in that clone, passes with the
same figures:

.. code-block:: text

    SIGNOFF PASS l2s_tag: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.00708 hold_slack_ns=0.002924  port skew 18.3 ps, clock slew 45.1 ps, static drop 0.85%

The top of the mended RTL: release-5
------------------------------------

release-5 (runs/release_runs.rst) built the top of ``fe70852`` on tag-14's and
bank-14's views in rel5. The top's figures through the global route equal
top-14a's. Its detailed route took 55 and 57 minutes for its first two
iterations (44,334 and then 15,374 violations) and 40 for its third (14,301),
then converged (2,468 after the fourth) and ended with no violation after 22
iterations in 3 hours 48 minutes, against 112 minutes for the whole of
release-4's route. Its ECO had just begun when the session had to land.
The top therefore has no sign-off or flat timing on the mended RTL,
and its pending rows still carry release-4's figures.

The top in release-5 was built on tag-14's views, not on tag-15's. The two
differ as listed above: by at most 7.2 ps on ``iss_source[1]``'s setup check,
which tag-15 eases, and 2.9 ps on ``iss_addr[26]``'s hold check at SS.

Not run, and weaknesses
-----------------------

- The top of the mended RTL is routed (release-5) but has no ECO result or sign-off. Flat timing,
  the layout targets and the slice's scan shift have not been run on it.
- ``eco.tcl`` reads the constraints ahead of the parasitics in its routed
  rounds, so its port paths read differently from sign-off's (3.7 ps against
  -0.1 ps on the tag's read address). The new step reads them as sign-off
  does and mends what is left, but the rounds themselves were not changed,
  because that would change the bank's signed-off ECO.
- The swaps run on the tag only. The bank keeps bank-signoff-17's layout.
- Why release-5's detailed route converges so much more slowly than
  release-4's was not traced, nor were the port-register skew, the 44-load
  select net's slew and the setup path of release-4.
- tag-15 took its ECO database from rel5 instead of running ``eco.tcl`` again;
  tag-16 covers that by rebuilding the tag from the RTL.
