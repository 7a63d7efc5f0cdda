.. ----------------------------------------------------------------------------
.. r32-hold-net-report.rst : hold-net report on propagated clocks
.. ----------------------------------------------------------------------------

=============================================
r32: hold-net report on propagated clocks
=============================================

The hold-net report of releases 1.0 to 1.3 loaded both modes in one
session and read the function mode's constraints a second time once the
shift mode existed. That second reading went into the shift mode, so the
function mode kept its first reading, with ideal clocks and with port
delays that had no reference pin. Its paths showed ``clock network delay
(ideal)``, and the setup slack at the enable of ``u_icg_syn`` read
+462.4 ps. A test of the clock pins' arrival would not have caught it,
since ideal clocks still show the tree's delay there.

Since commit ``09ca5a3`` the report reads each mode once, on the extracted
parasitics, and states for each mode and corner whether every clock was
timed propagated, from each clock's propagated flag and the tag of its
paths at sampled register and macro clock pins. It fails otherwise, which
``make hold-net-report-ideal-case`` shows on the 1.3 layout. Commit
``25c75e3`` adds the clock gates of release 2.0 (section 15 of the
specification) and fails on a missed budget, which was only printed
before.

1 Figures
=========

The corrected report ran on the layouts of the clean checkout of r25
(commit ``aaec9c2``; the 1.0 layout is that of r14 byte for byte) with 2 to
4 threads. Every group and budget passes on all four layouts. The table
gives the function mode, setup at SS and hold at FF, in ps.

====================  ================  ================  ================
Group                 1.3, as printed   1.3, corrected    1.0, corrected
====================  ================  ================  ================
hold copies           +152.2 / +61.2    +109.0 / +39.6    +110.6 / +39.5
region gates          +462.4 / +46.0    +271.5 / +108.6   +271.7 / +108.6
bank and tap gates    +527.8 / +49.0    +460.4 / +74.5    +460.6 / +74.2
register enables      +151.6 / +39.7    +112.0 / +19.9    +122.7 / +19.4
scan links            +640.6 / +31.2    +618.5 / +13.6    +618.9 / +13.5
coefficients          +593.9 / +37.6    +575.5 / +26.4    +575.6 / +26.4
====================  ================  ================  ================

The shift mode was timed on propagated clocks before too, and its figures
are unchanged. The worst hold of the report, +13.6 ps, is a scan link in
shift mode. Releases 1.1 and 1.2 give the same worst figures as 1.3, +109.0
ps of setup and +13.6 ps of hold. The budget paths of the specification,
section 10, measure 186, 243, 170 and 142 ps on 1.3 and 185, 220, 170 and
142 ps on 1.0, each within its budget. The region gates lead their
registers by 105.7 to 170.0 ps on 1.3 and the macro gates by 51.6 to
53.9 ps.

A function-only session with the clocks propagated gave the same
register-to-register slacks. Port paths differ by 0.3 ps at SS and up to
3.7 ps at FF, because the reference register of the port budgets is chosen
over both corners.

2 Bad cases
===========

On the 1.3 layout each bad case fails as it must:

.. code-block:: text

    make hold-net-report-case          region gates setup -835.6 ps, farthest-gate budget 1305 ps
    make hold-net-report-ideal-case    function mode clocks ideal at SS and FF
    make hold-net-report-load-case     a load gate behind u_icg_syn with a slow enable, -684.7 ps

3 Not checked
=============

To read both modes in one session the report clears the record of
reference-pin input delays that the sign-off's constraint helper keeps per
session. The parasitics are now read before the constraints, so loads set
by the constraints apply to output ports alone, and no endpoint of the
report is an output port. The flow's own stages also read both modes'
constraints again in one session (``flow/zconv/clock.tcl`` and the stages
after it), and whether their repair saw ideal clocks in the function mode
was not checked.
