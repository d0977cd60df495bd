Parasitics correlation on the third pass
========================================

The third full pass (e628318) was placed at -0.13 ns of setup slack and signed
off at -0.542 ns, while its global-route estimate said -1.393 ns. Placement and
the clock tree are repaired on the placement estimate, so a repair that believes
the estimate stops about half a nanosecond short. We fitted the wire RC of that
estimate to sign-off's extraction of the routed pass, per layer and on the nets
of the worst setup paths, and timed sign-off's 20 worst endpoints at every stage
with the kit's values and with the fitted ones.

All figures come from a rebuild of the third pass from its own sources, which
reproduced the recorded numbers (placed -0.128 ns, global route -1.393 ns,
routed repair stage -0.527 ns, sign-off -0.542 ns). Sign-off's extraction was
run on its ``6_final.odb`` with ``signoff run signoff/mpi_engine.toml --only
parasitics``. Every stage was timed at the slow corner in a session of its own,
with the stage's SDC.

How each stage was timed
------------------------

==============  ============  ==========  ==============================================
Column          Database      Clocks      Parasitics
==============  ============  ==========  ==============================================
Placed          3_place.odb   ideal       ``estimate_parasitics -placement``
Tree            4_cts.odb     propagated  ``estimate_parasitics -placement``
Global route    5_1_grt.odb   propagated  ``global_route`` again, then the global-route
                                          estimate
Routed nominal  6_final.odb   propagated  the flow's ``6_final.spef``
Sign-off        6_final.odb   propagated  sign-off's ``slow_1p08V_125C.spef``
==============  ============  ==========  ==============================================

"Kit" is the platform's ``setRC.tcl`` and "fitted" is ``flow/layer_rc.tcl``. The
global-route guides are not stored in the database, and ``read_guides`` gives no
parasitics (GRT-0008), so global route was run again in the timing session with
``flow/pre_global_route.tcl``. It reproduced the stage's -1.393 ns exactly.

Two extractions of the routed pass
----------------------------------

Sign-off extracts with OpenRCX and the PDK's rules, 20 ohm per via, and scales
capacitance by 1.12 at the slow corner (``*C_UNIT 1.12 PF``). Apart from that
header its SPEF is the flow's ``6_final.spef``, which is written at nominal
capacitance. Timed with slow cells on the nominal file, the pass is at -0.275 ns
(23 endpoints). The -0.527 ns of the run record is the routed repair stage's
own reading, which applies the 1.12 scale to the database before its hold
buffers. We reproduced it on ``5_3_fillcell.odb`` (-0.527 ns, 92 endpoints).
So 0.27 ns of the routed slack is the corner's capacitance scale, which the
kit's wire RC does not carry.

=====================  ===================  ======================
Stage                  Kit WNS / TNS (ns)   Fitted WNS / TNS (ns)
=====================  ===================  ======================
Placed                 -0.128 / -0.13       -0.330 / -1.36
Tree                   -0.067 / -0.19       -0.275 / -7.41
Global route           -1.393 / -163.37     -1.290 / -127.57
Routed, nominal        -0.275 / -2.82
Routed repair stage    -0.527 / -16.30
Sign-off               -0.542 / -16.81
=====================  ===================  ======================

The fit
-------

The nets are those of sign-off's 200 worst setup paths (slack up to +0.18 ns):
1842 signal nets on the data paths and 309 clock nets above their launch and
capture flops, 112,645 um of routed wire. For each net the routed length per
layer and the vias per cut come from the database's wires, and the total
capacitance (coupling taken as grounded) and resistance from sign-off's slow
SPEF. Capacitance per layer, and resistance per layer with one via resistance,
were fitted by nonnegative least squares.

======  ========  ===========  ===========  ===========  ===========
Layer   Share of  Capacitance  Capacitance  Resistance   Resistance
        length    fitted       kit          fitted       kit
                  (fF/um)      (fF/um)      (ohm/um)     (ohm/um)
======  ========  ===========  ===========  ===========  ===========
Metal1  0.0%      kit value    0.000        kit value    8.546
Metal2  34.1%     0.161        0.169        0.436        2.535
Metal3  46.5%     0.183        0.183        0.440        1.543
Metal4  15.1%     0.159        0.166        0.433        0.631
Metal5  4.3%      0.137        0.086        0.437        0.684
Via1-4                                      20.08 ohm    2.0 ohm
======  ========  ===========  ===========  ===========  ===========

No signal wire runs on Metal1 (the cells' pins are reached by Via1 from
Metal2), so Metal1 keeps the kit's values. The capacitance fit leaves 2.91 fF
rms per net on a mean of 9.13 fF (median error 14%), and its total is 2.7% under
the extracted one, because a net's capacitance also depends on its neighbours.
The resistance fit leaves 0.83 ohm rms on a mean of 152 ohm. The extractor uses
one sheet resistance per layer and a fixed via resistance, and the fit recovers
them. The kit's resistance per layer is up to six times the extracted one and
its via resistance a tenth of it.

The placement estimate knows only a net's Steiner length and one value per
micron for signal nets and one for clock nets (``set_wire_rc``). We took each
net's Steiner length as the kit estimate's wire capacitance over the kit's
capacitance per micron, on the routed database, so that placement and netlist
are those of the extraction.

======================================  ========  ========
Net class                               Signal    Clock
======================================  ========  ========
Nets                                    1842      309
Steiner length (um)                     64,523    47,940
Routed over Steiner length              1.027     0.968
Extracted over estimated capacitance    1.077     1.096
Capacitance, kit (fF/um)                0.173     0.145
Capacitance, fitted (fF/um)             0.186     0.159
Resistance, kit (ohm/um)                2.07      2.49
Resistance, fitted (ohm/um)             1.84      1.10
Resistance, total over length (ohm/um)  3.75      1.76
======================================  ========  ========

The routes are barely longer than their Steiner trees, so the kit's capacitance
is short by the corner's scale and little else. Against the nominal extraction
the same ratio is 0.962 for signal nets. The fitted capacitance is the extracted
total over the Steiner length. Resistance is treated differently, because its
total over the length is set by the vias of the many short nets (13.5 ohm/um on
signal nets under 10 um, 1.3 ohm/um on those over 300 um). Spread evenly, it
would double the resistance of the long wires, which are where it delays. The
fitted value minimizes the squared error of each net's wire delay, taken as its
resistance times half its capacitance plus its pins. We timed the tree stage
with three choices:

===========================  ========  ==============  =============
Resistance, signal / clock   Tree WNS  Gap on the 20   Spread on the
(ohm/um)                     (ns)      worst, mean /   200 worst
                                       largest (ns)    (ns, s.d.)
===========================  ========  ==============  =============
3.75 / 1.76, total           -0.399    0.238 / 0.313   0.186
2.76 / 1.51, load-weighted   -0.305    0.252 / 0.327   0.168
1.84 / 1.10, wire delay      -0.275    0.258 / 0.333   0.151
===========================  ========  ==============  =============

With the plain total the tree's worst endpoint is ``u_solver.above_pair[8]`` at
-0.399 ns, which sign-off has at -0.046 ns. With the wire-delay fit the tree's
worst endpoint is sign-off's worst, and the gap varies least, which is what a
fixed margin needs.

The 20 worst endpoints
----------------------

Slack in ns of sign-off's 20 worst setup endpoints, all D pins of flops, in
order of sign-off slack within each group. The lane 1 shift stage's registers
are ``u_solver.g_lane[1].*`` and the dot products ``u_solver.*``.

==============================  ========  ========  ========  ========  ========  ========  ========  ========
Endpoint                        Placed    Placed    Tree      Tree      Global    Global    Routed    Sign-off
                                kit       fitted    kit       fitted    kit       fitted    nominal
==============================  ========  ========  ========  ========  ========  ========  ========  ========
*Lane 1 shift*
ll_lp_negated1[10]              +0.186    +0.028    -0.067    -0.275    -1.385    -1.284    -0.275    -0.542
lp_negated1[11]                 +0.266    +0.101    -0.008    -0.225    -1.238    -1.132    -0.232    -0.519
pp_plus_lp1[10]                 +0.270    +0.088    -0.020    -0.254    -1.242    -1.145    -0.187    -0.516
pp_plus_lp1[11]                 +0.298    +0.117    +0.025    -0.214    -1.228    -1.126    -0.157    -0.484
ll_lp_negated1[12]              +0.225    +0.075    -0.031    -0.234    -1.393    -1.290    -0.214    -0.472
pp_less_lp1[11]                 +0.247    +0.077    -0.035    -0.240    -1.250    -1.154    -0.193    -0.451
pp_less_lp1[12]                 +0.259    +0.086    -0.018    -0.225    -1.225    -1.129    -0.176    -0.436
pp_less_lp1[10]                 +0.270    +0.101    -0.013    -0.204    -1.220    -1.118    -0.169    -0.424
ll_lp_negated1[11]              +0.272    +0.121    +0.017    -0.183    -1.212    -1.116    -0.163    -0.419
lp_negated1[12]                 +0.368    +0.205    +0.101    -0.115    -1.133    -1.027    -0.127    -0.411
lp_negated1[10]                 +0.368    +0.209    +0.103    -0.108    -1.104    -1.002    -0.127    -0.405
ll_lp_negated1[9]               +0.296    +0.141    +0.030    -0.175    -1.177    -1.080    -0.141    -0.401
ll_lp_negated1[8]               +0.333    +0.181    +0.082    -0.120    -1.239    -1.137    -0.119    -0.375
pp_plus_lp1[9]                  +0.477    +0.294    +0.203    -0.034    -1.016    -0.911    -0.031    -0.367
pp_plus_lp1[12]                 +0.387    +0.222    +0.112    -0.112    -1.134    -1.030    -0.091    -0.367
ll_less_lp1[10]                 +0.308    +0.163    +0.048    -0.150    -1.153    -1.059    -0.116    -0.363
ll_less_lp1[11]                 +0.301    +0.156    +0.044    -0.154    -1.170    -1.075    -0.104    -0.347
*Dot products*
kept_dot_z[17]                  +0.500    +0.294    +0.203    -0.059    -0.596    -0.440    -0.026    -0.382
kept_dot_z[16]                  +0.424    +0.231    +0.194    -0.097    -0.640    -0.511    -0.026    -0.379
raw_dot_z[11]                   +0.444    +0.244    +0.197    -0.084    -0.535    -0.422    -0.018    -0.358
==============================  ========  ========  ========  ========  ========  ========  ========  ========

Of sign-off's 20 worst, 18 are among the 20 worst of the nominal routed timing
and 12 among those of the fitted tree stage, but none among placement's. The
placed estimate's worst are lane 0's sums (``u_solver.g_lane[0].n_sum2[23]`` at
-0.330 ns fitted, -0.183 ns at sign-off).

Where the gap comes from
------------------------

For each endpoint the gap is the stage's slack less sign-off's, positive where
the stage is optimistic. It splits into a clock part (the capture clock at the
check, with uncertainty and reconvergence credit, less the launch flop's clock
arrival), a data part (from the launch flop's clock pin to the endpoint) and
the setup time. The first four columns are means over sign-off's 20 worst
endpoints, in ns.

======================  ======  ======  ======  ======  =======================
Stage, wire RC          Gap     Clock   Data    Setup   Worst endpoint: gap,
                                                        clock, data (ns)
======================  ======  ======  ======  ======  =======================
Placed, kit             0.746   0.514   0.241   -0.009  0.729, 0.547, 0.186
Placed, fitted          0.578   0.514   0.073   -0.009  0.571, 0.547, 0.030
Tree, kit               0.479   0.140   0.337   0.002   0.476, 0.137, 0.330
Tree, fitted            0.258   0.085   0.172   0.001   0.268, 0.087, 0.174
Global route, kit       -0.694  0.000   -0.693  -0.001  -0.843, 0.009, -0.858
Global route, fitted    -0.588  0.013   -0.600  -0.001  -0.742, 0.013, -0.762
Routed, nominal         0.286   0.010   0.274   0.002   0.267, 0.013, 0.251
======================  ======  ======  ======  ======  =======================

From placement to sign-off, 0.51 ns of the 0.75 ns gap is the clock tree. The
worst path launches from ``u_solver.choice_partner``, whose clock comes through
the stage-18 gate and arrives at 3.20 ns, and is captured behind the stage-15
gate at 2.65 ns (with reconvergence credit). Ideal clocks have no skew, so the
tree costs this path 0.55 ns. With the fitted RC, placement's data path is
0.07 ns optimistic on average, on the 20 worst and on the 200 worst alike, so
what is left at placement is almost all clock skew.

At the tree stage the kit's RC leaves 0.34 ns in the data path and 0.14 ns in
the clock, the fitted RC 0.17 ns and 0.09 ns. On the worst path the tree
estimate has the launch within 0.02 ns of sign-off and the capture 0.10 ns
later. Over sign-off's 200 worst endpoints the fitted tree estimate is off by
0.01 ns in the clock and 0.08 ns in the data path (gap 0.09 ns mean), so much of
the 0.17 ns on the 20 worst comes from how they were chosen. They are worst at
sign-off partly because their nets came out above their estimate, and the
capacitance fit leaves 14% per net.

The global-route estimate errs the other way by 0.6 to 0.7 ns, all in the data
path. On the same nets, with the fitted layer values, its wire capacitance is
18% (signal) and 15% (clock) above sign-off's, so the guides are longer than the
routes. The per-layer fit does not correct that, and no correction was tried.

Margins
-------

With ``flow/layer_rc.tcl`` we recommend a setup margin of 0.34 ns for repair
after the clock tree. It rests on the largest gap on sign-off's 20 worst
endpoints at the tree stage, 0.333 ns (mean 0.258 ns). With the kit's RC the
same figure is 0.585 ns. On the third pass's tree, 325 endpoints have less than
0.34 ns of fitted slack. In the flow this is ``SETUP_SLACK_MARGIN = 0.34``, which
``repair_timing_helper`` passes on, together with ``LAYER_PARASITICS_FILE`` set to
``flow/layer_rc.tcl``.

For placement, with ideal clocks, the largest gap is 0.676 ns (mean 0.578 ns),
so a margin of 0.68 ns covers it. Of that, 0.55 ns is the tree's skew on the
lane 1 shift paths, which placement cannot see. A margin of that size (7.8% of
the period) puts 362 endpoints under it on the third pass's placement. If the
tree held the launch and capture of these paths within the 0.5 ns skew target,
the placement margin would shrink accordingly.

What was not done
-----------------

The fitted file was used here to time the existing databases again. The flow
now loads it (``LAYER_PARASITICS_FILE`` in ``flow/config.mk``) with a setup
margin of 0.34 ns after the tree, and ``flow/timing.tcl`` and the clock-tree
check use it too. The fit rests on one pass and one corner, and the margins on
20 endpoints of one critical stage. Hold was not looked at, and the fast
corner's extraction (``*C_UNIT 0.88 PF``) was not fitted.

Reproducing
-----------

With ``build/flow`` pointing at the routed pass::

    make -f flow/flow.mk calibrate-rc RC_RUN="the third full pass (e628318, rebuilt)"
    make -f flow/flow.mk correlation

The first runs sign-off's extraction and ``flow/calibrate_rc.py``, which writes
``flow/layer_rc.tcl`` and, under ``build/flow/rc/fit``, the per-net table and
the fit report. The second times the stages above with ``flow/correlation.tcl``
and writes one table per column under ``build/flow/rc/correlation``. A SPEF
without units, or one that lacks the paths' nets, stops the first with an error
and no file written.
