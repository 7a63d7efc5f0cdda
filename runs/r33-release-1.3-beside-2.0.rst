.. ----------------------------------------------------------------------------
.. r33-release-1.3-beside-2.0.rst : the 1.x line rebuilt beside release 2.0
.. ----------------------------------------------------------------------------

==============================================
r33: releases 1.0 to 1.3 beside release 2.0
==============================================

Run r25 left one point open: after two corrections of the check of the
earlier releases' views, the whole ``make signoff-eco3`` had not run again.
This run does it from a clean checkout of ``7a93d6e``, which holds release
2.0 (``rtl2/``, the 2.0 settings and stages, the corrected hold-net report)
beside the 1.x sources, with an empty ``build/`` and HOME unset. The build
and the sign-off ran as two calls of make in that checkout, so that the
sign-off did not overlap the release run of 2.0: ``make eco3 eco3-views
eco2-views build/eco2/final.gds build/eco3/final.gds eco3-synth THREADS=6``
built the 1.0 layout, the 1.1 change, the 1.2 spares and the 1.3 change in
19 minutes, and ``make signoff-eco3 THREADS=8`` then found every stage up to
date and ran the sign-off, the own checks, the spare check with the used
spares and the earlier releases' views.

The sign-off gave SIGNOFF PASS in 71 minutes, and the figures equal those
of r25 and r26:

.. code-block:: text

    PASS  frozen       17 of 17 items passed, 624 s
    PASS  faults       2 of 2 items passed, 362 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS zconv_eco3: 31 passed; not applicable: antenna, rebuilt, levels

Setup +19.5 ps at SS, hold +9.3 ps at FF, shift +588.4 ps, clock and port
skew 22.6 and 16.3 ps, drop 1.81%, power 102.710 mW and 70,243 synthesized
cells. Every own check passed on the 1.3 layout (floorplan, scan shift, Vt
mix, abstract, four-state reset, clock report, and the corrected hold-net
report with propagated clocks). The spare check with the used spares passed
and its three bad cases failed as they must. The check of the earlier
releases' views compared all 18 views of 1.0 to 1.2 equal to their
hand-off sums, and its bad case failed:

.. code-block:: text

    RELEASE VIEWS PASS: 18 of 18 equal
    RELEASE VIEWS FAIL: 17 of 18 equal        (release-views-case, one digit changed)

So the 1.x line builds and passes beside 2.0, and the open point of r25 is
closed.

Later commits change the make include by a variable that no stage reads,
the documents, the run records and 2.0 targets, so the 1.x layouts of the
release commit of 2.0 are these.
