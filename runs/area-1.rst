Area by class, trial layouts of release 1.4
===========================================

Run ``area-1`` judged each area measure of release 1.4 on trial layouts of both builds, at
placement (``place.def``) and after routing (``final.def``), with ``scripts/area_classes.tcl``.
The release 1.3 columns are the rebuilds of e79a16a that ``make check-release`` makes, whose final
DEFs hash as recorded (64520ece and 8d461e41).
Each trial added one measure to the one before:

- ``q1``: Q-only scan flops (the flow of 88500c4), placement only;
- ``a1``: planned trees for the datapath reset and ``scan_en``, and tie cells shared after the
  last repair (256e61d, before the trees were kept dont_touch);
- ``a2``: the long-wire rule at 800 um (8eb8f1a);
- ``a6``: the flow of 8615044, with the trees kept once repaired, a planned tree for the core
  reset and the repair on the routed wires.

.. image:: images/area1-cahaba4-place.png
   :width: 400

The placement of ``cahaba4`` in trial ``a6``: the lanes in the western strip, the SRAM column on the
east side, the lock path in the gap between the stacks.

Tie sharing runs at the end of global routing, so it shows only in the routed columns.
Areas are in um2 of standard cells, as the flow's ``cell_area`` counts them (fill left out).

Placement
---------

``cahaba``:

====================  ===========  ===========  ===========  ===========  ===========
Class                 1.3          ``q1``       ``a1``       ``a2``       ``a6``
====================  ===========  ===========  ===========  ===========  ===========
Scan flops            563,850      532,617      532,617      532,617      532,617
Tie cells             8,985        8,978        8,978        8,978        8,978
Planned trees         0            0            15,901       15,901       16,814
Repair buffers        46,184       45,663       25,581       25,581       24,158
Design logic          304,280      304,329      303,672      303,672      303,426
Total                 923,299      891,587      886,750      886,750      885,993
====================  ===========  ===========  ===========  ===========  ===========

``cahaba4``:

====================  ===========  ===========  ===========  ===========  ===========
Class                 1.3          ``q1``       ``a1``       ``a2``       ``a6``
====================  ===========  ===========  ===========  ===========  ===========
Scan flops            722,153      686,037      686,037      686,037      686,037
Tie cells             12,229       12,229       12,229       12,229       12,229
Planned trees         0            0            20,733       20,755       20,808
Repair buffers        112,321      112,444      85,058       53,516       53,548
of which long-wire    20,759       19,374       20,931       5,728        5,728
Design logic          403,699      403,581      403,140      403,127      403,132
Total                 1,250,401    1,214,291    1,207,197    1,175,664    1,175,755
====================  ===========  ===========  ===========  ===========  ===========

The Q-only flops take 31,233 um2 (``cahaba``, 5,738 flops) and 36,116 um2 (``cahaba4``, 6,635
flops) off the scan flops.
The planned trees cost 15,901 and 20,733 um2 of buffers, mostly ``sg13g2_buf_1`` at the leaves,
and take 20,082 and 27,386 um2 of repair buffers away, because repair had built both nets of
``sg13g2_buf_2`` at five or six loads a buffer.
The long-wire rule at 800 um takes 15,203 um2 of long-wire buffers off ``cahaba4``'s placement
(``cahaba`` has no rule at placement).

Routed
------

====================  ===========  ===========  ===========  ===========
``cahaba``            1.3          ``a1``       ``a2``       ``a6``
====================  ===========  ===========  ===========  ===========
Scan flops            563,850      532,617      532,617      532,617
Tie cells             8,985        1,183        1,183        1,183
Planned trees         0            15,034       15,040       16,814
Repair buffers        79,586       56,236       42,251       38,176
of which long-wire    18,149       17,783       5,857        5,719
Hold cells            16,506       15,695       15,695       17,808
Clock tree            26,802       22,410       22,410       22,538
Design logic          286,592      293,978      293,760      295,796
Total                 982,322      937,152      922,954      924,932
====================  ===========  ===========  ===========  ===========

====================  ===========  ===========  ===========  ===========
``cahaba4``           1.3          ``a1``       ``a2``       ``a6``
====================  ===========  ===========  ===========  ===========
Scan flops            722,153      686,037      686,037      686,037
Tie cells             12,229       1,604        1,604        1,604
Planned trees         0            20,421       17,148       20,808
Repair buffers        124,865      111,947      84,268       84,262
of which long-wire    25,289       22,751       7,292        7,724
Hold cells            23,310       22,967       23,798       23,023
Clock tree            33,407       33,764       34,047       31,917
Design logic          374,113      374,699      376,423      378,380
Total                 1,290,077    1,251,439    1,223,325    1,226,030
====================  ===========  ===========  ===========  ===========

Repair buffers are those that the repairs name by their kind (fanout, slew, load, length,
rebuffering and remapped logic).
Sharing took the ties from 1,237 to 163 (``cahaba``) and from 1,685 to 221 (``cahaba4``).
With every measure, ``a6`` is 5.8% (``cahaba``) and 5.0% (``cahaba4``) under release 1.3, against
the targets of 942,700 and 1,238,000 um2 (4%).

Findings on the way
-------------------

- In ``a2`` the timing repair after the clock tree took about 470 of ``cahaba4``'s tree buffers out
  for area and left some flops 20 buffers deep behind the datapath reset (recovery still +2.1 ns at
  the slow corner). From ``a3`` on, the trees are marked dont_touch once placement repair has added
  its buffers on the reset's leaves (about 260 in ``cahaba``), where it judges that switching
  neighbours could disturb a reset pin.
- In ``a3`` the worst setup of ``cahaba4`` (+0.193 ns, sign-off) was the core reset's recovery into
  ``u_regs``, through a chain of 16 repair buffers. The core reset got a planned tree from ``a4`` on,
  and ``cahaba4``'s setup came to +0.704 ns.
- In ``a2``, ``a4`` and ``a5`` one net of ``cahaba`` was over its 300 fF load limit in the sign-off's
  electrical check (318 and 330 fF). Both nets join pins under 220 um apart across the SRAM column,
  and the router took one of them 1.9 mm round. The layout's own extraction read almost no wire on
  it, where the open extractor read 292 fF. The ECO stage's repair on the routed wires reads the open
  extractor's SPEF since ``a6``, which passes the electrical check in both builds.

Sign-off's slack, electrical and clock checks (``--only slack,electrical,clocks``) on the trials:

==========  ==================  ==================  ==================
Trial       Setup / hold (ns)   Electrical          Clocks
==========  ==================  ==================  ==================
a1          +0.701 / +0.070     pass                fail, one clock pin
                                                    at 181 ps slew
a2          +0.687 / +0.079     one net at 318 fF   pass
a2 (c4)     +0.401 / +0.037     pass                pass
a3          +0.665 / +0.070     pass                pass
a3 (c4)     +0.193 / +0.061     pass                pass
a4          +0.621 / +0.051     one net at 330 fF   pass
a4 (c4)     +0.704 / +0.076     pass                pass
a6          +0.621 / +0.051     pass                pass
a6 (c4)     +0.704 / +0.076     pass                pass
==========  ==================  ==================  ==================

Not run
-------

The trials ran once each, and the spread of results between runs of the flow was not measured.
Power, DRC and LVS were not run on the trials.
