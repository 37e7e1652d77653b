Release runs
============

A release run is ``make signoff`` from a clean checkout with an empty
``build/``. It rebuilds every level from the RTL, signs off each partition as
soon as its layout stands and the top after both, and then runs our own
checks. Release 1.0 is declared on the first one that finishes.

release-1
---------

release-1 ran ``make -j2 signoff THREADS=7`` in a fresh clone of commit
``d2e12cf``, whose ``build`` was a link to an empty folder. It was stopped in
the top's detailed route, 2 hours 38 minutes after it started, and so
gave no verdict for the top and ran none of our own checks. Release 1.0 is not
declared on it.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to views
     - Sign-off
     - Verdict
   * - ``l2s_tag``
     - 27 minutes
     - 11 minutes
     - ``SIGNOFF OPEN``, 27 passed, slack open (hold -7.3 ps at FF)
   * - ``l2s_bank``
     - 1 hour 16 minutes
     - 12 minutes
     - ``SIGNOFF OPEN``, 23 passed, routing, LVS, slack, clocks and electrical open
   * - ``brant_l2s``
     - stopped in the detailed route after 1 hour 21 minutes
     - not run
     - none

Both partitions came out as the sixth pass's builds. Every item of both
sign-off reports reads as in bank-signoff-9 and tag-signoff-10, apart from
their folder names, so the committed scripts rebuild the partitions from an
empty folder. The top's synthesis gave 28,685 cells, and its global route read
as top-grt-6i's on the same scripts and views:

.. code-block:: text

    SS: setup -142.6 (tns -8881.4), hold -6.9 (tns -101.7)
    FF: setup 61.2 (tns 0.0), hold -1.7 (tns -11.2)
    global route: overflow 138.0

With that overflow the detailed route did not converge. Its first two passes
took 13 and 14 minutes each, and the third was at 11,304 violations when it
was stopped:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 43280.
    [INFO DRT-0199]   Number of violations = 12806.
        Completing 90% with 11304 violations.

At about ten minutes a pass, the route's 40 passes would have run well past
the end of the session, so the run was stopped and its cores given to the
top's placement trials (runs/seventh_pass_top.rst). The next release run
waits for a top whose global route has no overflow.
