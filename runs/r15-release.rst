.. ----------------------------------------------------------------------------
.. r15-release.rst : release run, hand-off and read-back
.. ----------------------------------------------------------------------------

==============================
r15: release 1.0 and hand-off
==============================

1 Release run
=============

On the layout of r14, in the same clean checkout of ``782b752``, the sign-off
command ran again with the release bars
(``signoff run signoff/zconv.toml --release -j 8 --out build/signoff_release``,
03:51 to 04:38). Nothing was
pending. The record check compared the run with ``runs/signoff.csv`` of r14
and passed.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 1955 s
    PASS  mutants      2 of 2 items passed, 2382 s
    PASS  drc          3 of 3 items passed, 2483 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.020549 hold_slack_ns=0.009306 ... power_mw=102.65 ...
    SIGNOFF PASS zconv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals that of r14, which the README's targets
table gives. The drop items read as in r14, and the drop map is r14's.

.. code-block:: text

    pass  drop/VDD: 1.811 % (at most 2), 12.7 mV at u_taps_a.u_regfile (139.396, 38.448)
    pass  drop/VSS: 1.5889 % (at most 2), 11.1 mV at u_taps_b.u_regfile (159.808, 38.448)

.. image:: r14-drop-map.png

2 Hand-off
==========

``make handoff THREADS=8 SIGNOFF_REPORT=build/signoff_release/report.json``
then copied the views into ``build/zconv/handoff/``, wrote the summary of the
release report and the manifest below, and read every view back. The summary
rule checks that none of the 33 files the sign-off read has changed since.

.. code-block:: text

    file                            bytes  sha256
    zconv.gds                   123378892  402588abe37cdda7ce85e03ca9bf5760b795ea3a8f8717986a8018123c3f03ec
    zconv.lef                       52127  baac673785586b58b85922231c42f52e94426e765738673a36c1d7e80da93fd4
    zconv.v                      10344405  381bff2946705f7902fbcb17a625f31e3e3b94c4bfd2776544a8942681c8657a
    zconv_SS.lib                   862577  d4a1365f661b46e28add4a8d0142a552195dea4eb46f6b894454bed99ffe2a72
    zconv_FF.lib                   823215  743cec94e10d24754614beb6c1e80d6f6d003245893fc87756e804ff9847061f
    zconv_func.sdc                 149100  733cac655aece7f53ec2821e5f8b616cda99a971ede2499b19a2185f26aa3a1b
    zconv_shift.sdc                149893  a9cbf829d8f77eae05813adb552cf2e053dafe7bce2c4f7d21cea8e7fb0b10ed
    zconv.spef                   75810761  afa78731462acc660af85f00bee5b8b7f2105a4f3dd20ff34077ace6a114a0e5
    hold_net_endpoints.rpt          28078  92a48f14798c71c08792583c344a1907d10a916ab70d62ed63b607d61cceb4ea
    signoff_report.json             60812  cb1a46572a1b5021637b502180e94e98132042cc57cdb2c456cdccf18fabfbca
    signoff_summary.txt              2007  03cc4c63fa995ae1361bcf542398874baab5f47ea5edecddfbe828a427bc7514

3 Read-back
===========

Each view was read in a session of its own by OpenROAD, and every session
passed. The bad case, function constraints that name a missing port, failed
as it must.

.. code-block:: text

    PASS  lef macro                291.200 x 182.000 um, class BLOCK
    PASS  lef pins                 every one of 310 port bits, directions agree
    INFO  lef notch                no obstruction in the notch
    PASS  liberty pins             every one of 310 port bits, directions agree
    PASS  link                     u_zconv linked to LEF zconv and Liberty zconv_SS, every signal pin connected
    READBACK abstract SS PASS
    READBACK abstract FF PASS
    PASS  sdc zconv_func.sdc       read without a warning, every object matched
    READBACK constraints func PASS
    READBACK constraints shift PASS
    PASS  annotation               every loaded net annotated, 238 drivers without a load have no wire
    READBACK parasitics PASS
    FAIL  sdc readback_unknown_port.sdc [WARNING STA-0366] port 'sin_parity' not found.

The sessions read the items below.

=====================  ===============================================  =================================================
Session                Read and judged                                  Not read or not judged
=====================  ===============================================  =================================================
Abstract, SS and FF    the LEF and one Liberty view under a top of      the values of the arcs, pin shapes against the
                       one instance, with an ``OVERLAP`` layer added    DEF, obstructions outside the notch, both corners
                       to a copy of the technology LEF. Size, class,    in one session
                       pins and directions of every port bit, link
Constraints, by mode   the netlist at SS with each mode's SDC. Every    timing, the delays and exceptions against the
                       object matched and the clock periods             source constraints, the SDC at FF (it names the
                                                                        SS buffer library for the input driver)
Parasitics             the SPEF on the netlist. Every net and pin       resistance and capacitance values, corners
                       matched, every loaded net annotated
=====================  ===============================================  =================================================

No session reads the GDS, which the sign-off's DRC and LVS judged, or the
net report and the summary. ``scan_en`` and the reserved ``tap_data`` bits
34 to 39 and 45 have no arc in either Liberty view, since the views model
the function mode.

4 Hold and coefficient nets
===========================

The routed report of r14's layout (``make hold-net-report``, copied into the
hand-off as ``hold_net_endpoints.rpt``) gives the worst endpoint of each
group below, setup at SS and hold at FF.

===================  =========  ======  ===========  ==========
Group                Endpoints  Mode    Setup (ps)   Hold (ps)
===================  =========  ======  ===========  ==========
hold copies          8          func    +154.0       +57.6
hold copies          8          shift   +3,046.5     +39.5
region clock gates   7          func    +462.5       +46.0
region clock gates   7          shift   +4,332.4     +108.6
bank and tap gates   6          func    +527.8       +49.0
bank and tap gates   6          shift   +4,521.3     +74.2
register enables     76         func    +163.5       +36.3
register enables     76         shift   +2,968.5     +19.4
coefficients         96         func    +593.9       +37.6
coefficients         96         shift   +4,636.3     +26.4
scan links           8          func    +640.6       +28.9
scan links           8          shift   +4,679.6     +13.5
===================  =========  ======  ===========  ==========

Against the budgets of the specification, section 10, the paths measured
as below. Each is shorter than its budget.

=========================================  ============  ===========  ============
Path                                       Budget (ps)   Delay (ps)   Slack (ps)
=========================================  ============  ===========  ============
``sout_ready`` pin to the hold copies      about 325     186          +154.0
``sin_valid`` pin to the hold copies       about 410     221          +199.1
hold copy to the farthest clock gate       590 to 620    170          +462.5
hold copy to a bank's clock-gate enable    about 620     142          +527.8
=========================================  ============  ===========  ============

The function mode of this report was timed on ideal clocks, since the
report read its constraints a second time once the shift mode existed.
With the clocks propagated (run r32) the function mode gives, setup at SS
and hold at FF: hold copies +110.6 and +39.5 ps, region clock gates +271.7
and +108.6 ps, bank and tap gates +460.6 and +74.2 ps, register enables
+122.7 and +19.4 ps, coefficients +575.6 and +26.4 ps, scan links +618.9
and +13.5 ps, and the four budget paths 185, 220, 170 and 142 ps with
slacks of +110.6, +155.7, +271.7 and +460.6 ps. Every budget is still met.
