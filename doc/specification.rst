MPI correction and depth engine
===============================

The engine sits between the sensor receiver (west) and the depth post-filter
(east) of an iToF depth processor. It takes one raw pixel every two core
cycles, finds pixels that straddle a depth edge, replaces the mixed return of
such a pixel by the phasor of the surface that dominates it, and turns every
pixel into depth, confidence and class. The block is one flat level,
``mpi_engine``, in IHP SG13G2 at 115 MHz, with six 512x64 single-port SRAM
macros.

The ports and registers are listed in the interface description
of the engine. This document gives the algorithm, the stream
contract, the pipeline, clocking and resets, and the floorplan.

The RTL is frozen at commit e2a947a, the source of the second full pass. A
later RTL change must cite the report, review finding or failing test that
calls for it. Six changes came since. The resolved store's output register
cites the second pass's setup report (1.773 ns short on the store's read data).
The registered lane-1 operands cite the placed setup report of that change
(0.482 ns short, where the stage select of the lane-1 dot products passed a
buffer tree of up to 2.8 ns before the multipliers). Lane 1's completed sums
cite the third pass's sign-off slack report (0.542 ns short on 94 endpoints,
where the choice selected a carry-save pair ahead of a 28-bit completion adder).
The read bypass ahead of each SRAM capture register cites the review of
release 1.0 (design review, finding P1), which found the capture flops
outside the chains. The partner choice with L cites the model test of a vertical edge, which
discarded every other row of the mixed column under the projection's choice,
and the bench case ``depth_edges`` holds that column now. The rules without L
cite the design review's finding PC1, a horizontal edge discarded in both of
its rows, which ``depth_edges`` also holds to the required outcome.

Stream and framing
------------------

Rates
~~~~~

The core clock ``clk`` runs at 115 MHz (8.695 ns). One pixel slot is two
cycles, so the engine processes 57.5 Mpixel/s. A 640x480 frame at 120 frames/s
needs 36.9 Mpixel/s, so horizontal and vertical blanking may take up to 36% of
the time. With the reset line period of 1,916 cycles and 500 line periods a
frame, the sensor runs at 120.0 frames/s.

Input contract
~~~~~~~~~~~~~~

Each pixel arrives as one 52-bit word ``in_data`` with I1, Q1, I2 and Q2 as
13-bit two's complement values from bit 0 upwards (I1 in bits 12:0, Q1 in
25:13, I2 in 38:26, Q2 in 51:39). The receiver cannot be stalled. The frame
settings ``WIDTH`` (W), ``HEIGHT`` (H) and ``LINE_PERIOD`` (P) are registers,
so tests can run short frames through the same logic. A frame must follow
these rules:

* The first pixel of the frame comes with ``in_valid`` and ``in_sof``. We call
  the cycle in which a pixel is sampled its arrival edge.
* Pixel x of a line arrives exactly 2x cycles after pixel 0 of that line,
  with ``in_eol`` set only on pixel W-1. No other ``in_valid`` occurs in
  the line.
* Line r+1 starts exactly P cycles after line r, for r < H-1.
  Between the last pixel of a line and the first pixel of the next there is no
  ``in_valid``.
* After pixel 0 of the last line, the next ``in_valid`` (which must carry
  ``in_sof``) comes no earlier than 2P+32 cycles later. This lets the last row
  leave every unit before the next frame starts.
* ``in_sof`` is set only on the first pixel of a frame.

Legal settings are 4 <= W <= 640, 2 <= H <= 480, P even and
2W+32 <= P <= 65534. The 32 cycles over 2W cover the resolved-row store's
read-ahead distance (see Resolved-row store). An even P keeps every pixel slot
of a frame on the same cycle parity.

While the engine waits for a frame, ``in_valid`` without ``in_sof`` is
ignored. When ``in_sof`` arrives with ``CTRL.ENABLE`` clear, the frame is
ignored without error, whatever the other settings. When it arrives with illegal settings, ``STATUS.CONFIG_ERR``
is set and the frame is ignored.

Contract violations
~~~~~~~~~~~~~~~~~~~

Any other departure from the contract inside a frame (a pixel early, late or
missing, a wrong ``in_eol``, an ``in_sof`` inside the frame, an ``in_valid``
in the line blanking, or an ``in_valid`` less than 2P+32 cycles after the
last line started) sets the sticky bit ``STATUS.CONTRACT_ERR`` and drops the
frame. Let V be the edge at which the offending input was sampled, or, for a
missing pixel, the edge at which it was due. Outputs that would have left at
edges V+3 to V+34 are suppressed, no further output of that frame is produced,
and the engine waits for the next ``in_sof``. The offending input itself is
ignored, even if it carries ``in_sof``.

Frame settings
~~~~~~~~~~~~~~

Every setting that the stream uses (``CTRL``, ``FRAME_SIZE``, ``LINE_PERIOD``,
``THRESHOLD``, ``EDGE``, ``RANGE_SCALE`` and ``CONFIDENCE``) is copied at the
arrival edge of ``in_sof`` and used for the whole frame. A register write
therefore takes effect at the next frame, and the frame never sees a value
that depends on when a write crossed from ``pclk``.

Neighborhood and borders
------------------------

Each pixel (x, r) is processed with its 3x3 neighborhood, rows r-1 to r+1 and
columns x-1 to x+1. Raw pixels outside the frame replicate the nearest raw
pixel of the frame (coordinates are clamped to 0..W-1 and 0..H-1).

The window is complete once pixel (x+1, r+1) has arrived. We call that arrival
the pixel's trigger. For the last column and the last row the engine makes its
own trigger: a virtual column W two cycles after pixel W-1 of each line, and a
virtual line H that starts P cycles after line H-1. Every pixel (x, r)
therefore has its trigger exactly P+2 cycles after its own arrival edge.

Output timing
~~~~~~~~~~~~~

The output for pixel (x, r) leaves ``D`` = 29 cycles after its trigger, so its
latency is exactly P+31 cycles, the same for every pixel. That is, the output
register loads it at edge E+P+31, where E is the pixel's arrival edge. The latency limit of
one line plus 32 cycles is met with one cycle to spare. Pixels leave in raster
order with ``out_valid`` on alternate cycles inside a line, ``out_sof`` on
pixel (0, 0) and ``out_eol`` on pixel (W-1, r). In cycles without
``out_valid``, every other output port is 0.

Edge detector
-------------

The detector flags pixels whose amplitude or phase steps across the window.
For a phasor v, let m1(v) = \|I1\| + \|Q1\| and m2(v) = \|I2\| + \|Q2\| (14-bit
unsigned) and a(v) = m1(v) + m2(v) (15-bit). For two phasors u and v and
frequency f, let d_f(u, v) = I_f(u) I_f(v) + Q_f(u) Q_f(v).

The four pairs of opposite neighbors are west and east, north and south,
north-west and south-east, north-east and south-west. A pair (u, v) steps when

* \|a(u) - a(v)\| > ``EDGE_AMP``, or
* 256 d_f(u, v) < ``EDGE_COS`` m_f(u) m_f(v) for f = 1 or f = 2.

The pixel is an edge pixel when any pair steps and ``CTRL.BYPASS`` is clear.
Note that m_f is an L1 norm, which is up to 1.41 times the true amplitude, so
two equal phasors give 256 d_f / (m_f m_f) between 128 and 256. ``EDGE_COS``
must stay under 128 to never flag a flat region.

Unmixing solver
---------------

Candidates
~~~~~~~~~~

An edge pixel z at (x, r) is modelled as a weighted sum of two candidate
surfaces. The candidates are

* L, the resolved value of the left neighbor (x-1, r),
* A, the resolved value of the pixel above (x, r-1),
* R, the raw right neighbor (x+1, r),
* AR, the resolved value of the pixel above and to the right (x+1, r-1).

In the RTL, ``NUM_CANDIDATES`` is 3 (L, A and R). The reference model also
takes 2 ({L, A}) and 4 ({L, A, R, AR}). A resolved value carries a discard flag (see
Decision). A candidate is absent when

* L: x = 0, or the resolved value of (x-1, r) is flagged discarded,
* A: r = 0, or the resolved value of (x, r-1) is flagged discarded,
* R: x = W-1,
* AR: r = 0, or x = W-1, or the resolved value of (x+1, r-1) is flagged
  discarded.

Resolved values of the previous row are never read in row 0. The right
neighbor in the last column would be the pixel itself, which explains the
mixed phasor perfectly and would pass every threshold, so it is absent there.
A discarded pixel keeps its mixed phasor, so it must not be offered as a
surface to its neighbors either.

Products and scaling
~~~~~~~~~~~~~~~~~~~~

dot(u, v) = I1(u) I1(v) + Q1(u) Q1(v) + I2(u) I2(v) + Q2(u) Q2(v), a 28-bit
signed exact integer. msb(m) is the position of the leading one of m > 0 and
0 for m = 0. The solver works on values shifted right by a per-pixel amount so
that every operand of a product has at most 12 bits. With a shift
s = max(0, msb(m) - 10) taken from the largest self product m of the phasors
involved, Cauchy-Schwarz bounds every dot product by m, so every shifted value
lies in -2048..2047. Right shifts of signed values are arithmetic (floor),
which is why a negative value can reach -2048.

Partner choice
~~~~~~~~~~~~~~

An edge pixel is judged over pairs of its present candidates and, where no
pair explains its return, over single candidates. The first pair or single
candidate that qualifies decides the pixel, in this order:

1. the pairs (L, c) of L with each present non-left candidate c, in the
   visit order below;
2. L alone;
3. the pairs (K, c), where K is the first present non-left candidate in the
   order A, R, AR and c each later present one in that order;
4. each present non-left candidate alone, in the order A, R, AR.

Steps 1 and 2 need L. Steps 3 and 4 judge the pixel as if it had no L: a
pixel without L (column 0, or the left neighbor discarded) starts there, and
a pixel with L goes on to them when nothing in steps 1 and 2 qualifies. In
the RTL, step 1 judges (L, A) and (L, R), and step 3 the pair (A, R).

The visit of step 1 starts with the candidate P0 that the projection picks:

1. Let m_p be the largest of dot(z, z) and dot(c, c) over the present
   non-left candidates c. Let s_p = max(0, msb(m_p) - 10).
2. For each present candidate c, b_c = dot(c, z) and g_c = dot(c, c). The
   candidate is eligible when b_c > 0. Its scaled values are
   b'_c = b_c >>> s_p and g'_c = g_c >> s_p.
3. The candidates are taken in the order A, R, AR. The first eligible one
   becomes the best. A later eligible candidate c replaces the best b when
   b'_c b'_c g'_b > b'_b b'_b g'_c (33-bit unsigned products).
4. The best candidate is P0. Without an eligible candidate there is no P0.

This picks the largest projection (c.z)^2 / (c.c), compared by cross
multiplication, with ties going to the earlier candidate. P0 is visited
first, if it exists, and the other present non-left candidates follow in the
order A, R, AR. A candidate with b_c <= 0 is visited too, just never first.

For a pair (K, c), with K = L in step 1, the terms are formed as section
Normal equations gives them, with K in place of L and c in place of P. The
pair qualifies when

* det > 0,
* n_K + n_c > 0, and
* 256 max(n_K, n_c) >= T (n_K + n_c), with T the 8-bit ``THRESHOLD``.

The test asks only whether the larger share of z reaches T, and it does not
depend on the dominance rule. Under the base revision's rule the larger
numerator is the dominant one, so a qualifying pair is always resolved.

A single candidate c (L in step 2) qualifies when it alone explains z, that
is when z is a positive multiple of c at the solver's precision. Each self
product gets its own shift, rounded up to an even number, so that a dim z
keeps its bits beside a bright c: s_c and s_z are max(0, msb(m) - 10) of
m = dot(c, c) and m = dot(z, z), each plus 1 where odd. With
G_cc = dot(c, c) >> s_c, G_zz = dot(z, z) >> s_z and
b_c = dot(c, z) >>> (s_c + s_z) / 2, it qualifies when

* dot(c, z) > 0, and
* G_cc G_zz < (b_c + 1)^2 (23-bit unsigned products).

The floors of the scaling can leave an exact multiple with
G_cc G_zz - b_c b_c as large as 2 b_c, which the second test allows. That
allowance is a few degrees of angle between z and c in the four-dimensional
space, whatever their brightness. The weight share is then 100%, which
reaches every T. A pure pixel beside an
edge, whose candidates are all its own surface, has only singular pairs and
is decided here.

As an example, take a vertical edge between F = (1000, 0, 1000, 0) and
B = (0, 1000, 0, 1000) whose mixed column holds z = 0.6 F + 0.4 B
= (600, 400, 600, 400), with T = 128. Below row 0 the mixed pixel has
L = F, A = F (the pixel above was resolved to F) and R = B.

=========  ====================================  ============================
Visit      Terms of the pair (s = 10)            Outcome
=========  ====================================  ============================
A (P0)     G_LL = G_PP = G_LP = 1953, det = 0    singular, does not qualify
R          G_LL = G_PP = 1953, G_LP = 0,         F's share 60%, qualifies
           b_L = 1171, b_P = 781,
           n_L = 2,286,963, n_P = 1,525,293
=========  ====================================  ============================

A has the larger projection (720,000 against 320,000 for B), so it is visited
first. L and A are the same surface, and the pair is singular. R follows, and
F's share of 60% reaches 128/256. R becomes the partner, L dominates, and the
pixel is resolved to F. Had the partner been chosen by projection alone, this
pixel would be discarded, and the column would alternate between discarded
and resolved rows.

As a second example, take a horizontal edge with F in rows 0 to 2 and B in
rows 3 to 5, every pixel of rows 2 and 3 an edge pixel, T = 128. Pixel
(0, 2) has no L, A = F and R = F, so the pair (A, R) is singular (step 3),
and A alone explains z = F (step 4): the pixel is resolved to A. Every later
pixel of row 2 has L = A = R = F, and L alone explains z (step 2). Pixel
(0, 3) has A = F and R = B, so the pair (A, R) gives R a share of 100%
(step 3). Its right neighbor is then the L of pixel (1, 3) and equals z, so
the pair (L, A) gives L a share of 100% (step 1), and so on along the row.

Normal equations
~~~~~~~~~~~~~~~~

The terms are formed for each visited pair of the partner choice, with its
first member in place of L and its second in place of P, and the decision
uses those of the qualifying pair. Let
m = max(dot(L, L), dot(P, P), dot(z, z)) and s = max(0, msb(m) - 10). The
scaled terms are

=======  ====================
G_LL     dot(L, L) >> s
G_PP     dot(P, P) >> s
G_LP     dot(L, P) >>> s
b_L      dot(L, z) >>> s
b_P      dot(P, z) >>> s
=======  ====================

The Cramer numerators and the determinant, all 24-bit signed, are

* n_L = b_L G_PP - b_P G_LP
* n_P = b_P G_LL - b_L G_LP
* det = G_LL G_PP - G_LP G_LP

The sums n_L + n_P and n_L - n_P are 25-bit signed, and the threshold
products below 34-bit signed, so nothing wraps. A shift common to both
numerators keeps their ratio, which is all that the decision uses, so a dim
edge is resolved as well as a bright one. Every scaled term keeps at most 11
magnitude bits, and the shift drops at most 16 bits (at a self product of
2^26).

Decision
~~~~~~~~

For each pixel, in this order:

1. A pixel that is not an edge pixel keeps its raw phasor, class plain.
2. An edge pixel for which nothing in section Partner choice qualifies is
   discarded.
3. For a qualifying pair (K, c), the dominant candidate D is K when
   n_K > n_c and c otherwise. D is kept when 256 n_D >= T (n_K + n_c). The
   pixel is then classed resolved and its resolved value is D's phasor.
   Otherwise it is discarded.
4. A qualifying single candidate is kept. The pixel is classed resolved and
   its resolved value is that candidate's phasor.

A discarded pixel keeps its raw phasor as its resolved value, classed
discarded, and its resolved value is flagged discarded. A plain or resolved
pixel's flag is clear. When the kept candidate is L, the pixel copies L's
value and flag.

The resolved value of a pixel is therefore its raw phasor (choice RAW), a
non-left candidate (choice P, with A or R) or its left neighbor's resolved
value (choice L). Pixel 0 of every row never has choice L, because it has no
L.

The recurrence
~~~~~~~~~~~~~~

The resolved value of pixel x is the L of pixel x+1, one slot (two cycles)
later. Written straight from the rules, the loop holds the dot products with
L, both pairs' normal equations, the threshold products, the partner choice
and the select, which is far longer than one cycle.

The RTL breaks the loop by speculation. For pixel x+1, L is one of four
sources: z_x (the raw phasor of pixel x, choice RAW), A_x or R_x (its partner,
choice P with A or R), or L_x (the resolved value of pixel x-1, choice L).
For every source the solver solves both pairs, (L, A) and (L, R) of pixel
x+1, and L alone. Each source keeps the first pair that qualifies in the
projection's order, else L alone when it qualifies, else the outcome without
L, so each source ends in one outcome before the decision. An outcome holds
the qualification, the two threshold tests, n_L - n_P and n_P, and which
candidate was kept.

The outcome without L (steps 3 and 4 of the partner choice) does not depend
on the recurrence. A fourth back end solves the pair (A, R) of pixel x+1 with
A in the place of L, from the self and z products that the front end has
already formed. Its G_LP, A with R, is the front lane's product of A with z
of the next pixel, which the back end of the next pixel's A source takes in
the same cycle, so the outcome without L is decided in cycle 16. Two small units form
G_zz G_cc - b_c^2 for c = A and R at their own shift, which tells whether A
or R alone explains z. The dominance test of the pair (A, R) is taken ahead
as well, so the outcome reaches the decision as a kept partner A or R with
n_L - n_P = -1 and n_P = 0, which both revisions' tests leave with the
partner. L alone is marked the same way, as L kept with n_L - n_P = 1 and
n_P = 0. A pixel in column 0, and a pixel whose left neighbor was discarded,
takes the outcome without L.

* z_x and A_x are known many cycles ahead. The front lane multiplies each
  with A, R and z of pixel x+1 (A_x in the first cycle of the slot, z_x in
  the second), and its three dot products serve both passes.
* R_x is z of pixel x+1 itself. With L = z, b_L = G_LL and G_LP = b_P, so
  n_P = 0 and n_L = det, and a pair qualifies with L dominant exactly when
  det(z, c) > 0. Otherwise L alone explains z, unless z is 0. This source
  therefore keeps L whenever z is not 0, and takes the outcome without L
  otherwise. No dot product is needed.
* L_x sits in the resolved register three cycles before the decision of
  pixel x+1. The branch multiplies each of the register's next values (its
  kept value, A_(x-1) and z_(x-1)) with A of pixel x+1 in the first cycle and
  with R in the second. The fourth next value, R_(x-1) = z_x, is the front
  lane's raw pass. The choice of pixel x-1 selects among completed sums in the
  shift stage. The product of L_x with z of pixel x+1 is the product of L_x
  with R_x, which pixel x formed for its own source, so it is taken from
  there by the same select. Where pixel x-1 chose R, L_x is z_x, and the
  product is the self unit's z_x R_x. The self product G_LL travels with the resolved
  value.

Four back ends solve the pairs. Each takes three cycles: the scale shift
with the sums G_PP - G_LP, G_LL - G_LP, G_PP + G_LP and G_LL + G_LP, then
the products and numerators, then the threshold tests. One back end takes
the A source, with A in one cycle and R in the next. Two take A and R
together, for the raw source in one cycle and for the resolved register in
the next, which is the latest cycle that the register's terms allow. The
fourth takes the pair (A, R). Each pair's outcome is registered as it leaves
its back end. L alone is judged by two more small units beside the back
ends, in the same three cycles, one for the A source and one for the raw
source and the resolved register.

The dot products of L with the candidates, and the scale shift after them,
do not fit one cycle together, so the lanes form the dot products one cycle
ahead. A dot product is one carry-save sum of the radix-4 Booth rows of its
four products, registered as a pair of 28-bit words that the next stage
adds, so no single product is ever completed. The two-product numerators are
built the same way and completed in their own stage. The threshold
comparisons are formed as the sign of a carry-save sum of 256 n_D and the
radix-4 rows of -T (n_L + n_P). Operands that alternate between the two
cycles of the slot are registers loaded in both cycles with their select
ahead of them, so the multipliers start from flops.

The cycles of pixel x+1 are counted by its stage valids, so the decision is
in cycle 17 and pixel x is two cycles ahead.

=====  ==============================  ==================================  ==============================
Cycle  Front lane and A source         Raw source and resolved register    Without L and choice
=====  ==============================  ==================================  ==============================
11     dot products of A_x
12     dot products of z_x; shift of   branch dot products with A
       (A_x, A) and of A_x alone
13     shift of (A_x, R); products     shift of both raw pairs and of      det units scale
       of (A_x, A) and of A_x alone    z_x alone; branch dot products
                                       with R
14     products of (A_x, R); tests     products of both raw pairs and of   shift of (A, R); det
       of (A_x, A) and of A_x alone    z_x alone; shift of both register   products
                                       pairs and of L_x alone (choice of
                                       x-1 selects)
15     tests of (A_x, R)               tests of both raw pairs and of z_x  products of (A, R); det
                                       alone; products of both register    compare; choice of x
                                       pairs and of L_x alone              registered
16                                     tests of both register pairs and    tests of (A, R); outcome
                                       of L_x alone; fallback of the       without L decided; outcome
                                       register's source                   select of the raw, A and R
                                                                           sources, and without L
17     decision                        decision                            decision
=====  ==============================  ==================================  ==============================

The choice of pixel x is registered one cycle before the decision of pixel
x+1, and every source except the resolved register has its outcome by then.
So in cycle 16 the outcome choice of the raw and A sources and the select
among raw, A, R and the outcome without L by the choice of pixel x are taken
into one register. Where the resolved register's first pair does not
qualify, its register holds that source's fallback instead, which the pair
choice keeps unless the second pair qualifies. The decision cycle keeps only
what must stay in the loop: the pair choice of the resolved register's
source, the sign and zero test of n_L - n_P on that pair and on the early
register, the select of the two by choice L (registered as choice L outside
column 0), the threshold bit of the selected side, and the fan-out of the
choice to the resolved register. That register holds its value for choice L through its
own clock gate, and otherwise loads z, A or R of the pixel. The branch gets
its own copy of the choice for one cycle. A decision in the cycle before a
raw pass could only come from a previous row at odd spacing, and it is not
copied, so the raw pass never sees it. Outputs keep their cycles, so the
restructured and the straight form match the model cycle for cycle.

Dominance rule change
~~~~~~~~~~~~~~~~~~~~~

A functional change to step 3 of the decision is prepared as an engineering
change order on the routed base revision, which ships without it. In the
changed rule, for a pair with L (step 1 of the partner choice), L wins ties
(n_L >= n_P), and when ``CTRL.LEFT_BIAS`` is set, L also wins when
n_L + (n_P >>> 3) >= n_P. A pair without L keeps the base revision's rule. The partner is chosen as in the base revision,
since its qualification does not look at the dominance rule, and the change
only decides which candidate of the chosen pair dominates. When L dominates
by the bias with its own share below T, the pixel is discarded, and no
further candidate is visited. The new bit resets to 0 and is copied at
``in_sof`` like every other setting. The base takes the dominance test in
two places of the decision cycle, on the resolved register's selected pair
and on the early register, and keeps n_P >>> 3 (21 bits) beside n_L - n_P
in both, although only the change reads it. The change therefore adds one
two-operand 26-bit addition, (n_L - n_P) + (n_P >>> 3), at each of the two
tests, and its sign joins the test.

The change is made on the base's routed database in metal and new cells, and
the SRAM places, pins, clock tree and power grid stay as they are. The two
new flops join the free places on the leaves of the control register's and
the frame copy's clock gates and the scan chain of their neighbors. Every
endpoint of the edited netlist must equal the patched RTL's synthesis. The
check pairs the registers of the two netlists by name, or by equal inputs
where a synthesis merged two of them, so it does not depend on how either
synthesis shaped the logic.

Depth unit
----------

Arctangent
~~~~~~~~~~

The phase of each frequency f of the resolved phasor is a 16-bit angle
theta_f in units of 2^-16 turn, computed by this CORDIC in 18-bit signed
arithmetic:

1. x = 4 I_f, y = 4 Q_f, z = 0.
2. If x < 0: x = -x, y = -y, z = 32768.
3. For i = 0 to 13: if y >= 0, then x, y, z = x + (y >>> i), y - (x >>> i),
   z + ATAN[i]; otherwise x, y, z = x - (y >>> i), y + (x >>> i),
   z - ATAN[i], all updates from the old values.
4. theta_f = z modulo 65536.

ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 (the
rounded arctangent of 2^-i in 2^-16 turns). The magnitude stays below 2^17 at
every step, so 18 bits do not overflow. One CORDIC pipeline serves both
frequencies, frequency 1 in the first cycle of a slot and frequency 2 in the
second.

Unwrapping
~~~~~~~~~~

The modulation frequencies are in the ratio f2 : f1 = 4 : 3, so the pair of
phases repeats over an unambiguous range U that holds 3 wraps of f1 and 4 of
f2. The candidate wrap counts (n1, n2), in this order, are (0, 0), (0, 1),
(1, 1), (1, 2), (2, 2) and (2, 3). For each pair, A = theta_1 + 65536 n1,
B = theta_2 + 65536 n2 and e = 4A - 3B. The pair with the smallest \|e\| wins,
the earlier pair on a tie. Then

* s = 4A + 3B (at most 21 bits), which is 24 x 65536 times the fraction of U,
* depth = min(65535, (s x ``RANGE_SCALE``) >> 20).

``RANGE_SCALE`` is two thirds of U in depth units. Its reset value, 5000,
gives millimetres for U = 7.5 m.

Confidence and class
~~~~~~~~~~~~~~~~~~~~

The confidence is min(255, a(v) >> 5) for the resolved phasor v, or 0 when the
winning \|e\| exceeds ``UNWRAP_TOL``. The 2-bit class is 0 for a plain pixel,
1 for a resolved edge pixel, 2 for a discarded edge pixel, and 3 (invalid)
whenever the confidence is below ``CONF_MIN``. The depth is sent for every
class.

Pipeline
--------

============================  ========================================  ==========
Unit                          Job                                       Cycles
============================  ========================================  ==========
``stream_control``            contract check, frame settings, triggers  (beside)
``line_store``                writes row r, reads rows r-1 and r-2      3
``window``                    3x3 neighborhood, border replication      1
``edge_detector``             amplitude and phase steps                 8 (beside)
``unmix_solver``              partner, normal equations, decision       14
``resolved_store``            previous resolved row                     (beside)
``depth_unit``                arctangents, unwrapping, confidence       10
output register                                                         1
============================  ========================================  ==========

The cycles count from a pixel's trigger edge to its output edge, 29 in all.
The edge detector runs beside the solver's front end from the same window and
hands its flag to the solver 8 cycles later.

Line store
~~~~~~~~~~

Two row buffers, A and B, each split by columns into two macros (0 to 319 and
320 to 639), hold the two previous raw rows. When pixel (x, r) arrives, both
buffers of its half are read at column x in the first cycle of the slot, and
the pixel is written in the second cycle into the buffer that holds row r-2.
The virtual column does not access the macros. The virtual line reads rows
H-2 and H-1 like a real line but writes nothing. The read data is registered
in capture flops placed at the macro's pins.

Resolved-row store
~~~~~~~~~~~~~~~~~~

Two macros, split by columns like the line store, hold the previous resolved
row: bit 52 is the discard flag and bits 51:0 the phasor. For pixel x of row r,
the store reads column x+1 of row r-1 in the first cycle of the pixel's own
slot, and writes the resolved value of row r in the second cycle, after the
decision. The word passes the capture flops at the macro pins and then the
half select into an output register beside the solver, four cycles after the
read, where it serves as AR of pixel x and one slot later as A of pixel x+1.
Column 0 is not read. Pixel 0's A would need a read in the slot ahead of it,
which is the slot of pixel W-1 of the row above, and in a row of fewer than 9
pixels that slot comes before the row's own pixel 0 is written. The resolved
value of pixel 0 is therefore also held in a register, which loads the output
register two cycles after the read of pixel 0 of the next row. An address is written only after both its reads. The next row reads
it again P - 17 cycles after it was written, which the 32 cycles of minimum
blanking keep at 2W + 15 or more.

Memories
~~~~~~~~

=====================  ============  ========  ============================
Instance               Store         Columns   Accesses in a slot
=====================  ============  ========  ============================
``u_line_mem0``        row buffer A  0-319     read, then write if row r-2
``u_line_mem1``        row buffer A  320-639   read, then write if row r-2
``u_line_mem2``        row buffer B  0-319     read, then write if row r-2
``u_line_mem3``        row buffer B  320-639   read, then write if row r-2
``u_resolved_mem0``    resolved row  0-319     read, then write
``u_resolved_mem1``    resolved row  320-639   read, then write
=====================  ============  ========  ============================

Each macro is an RM_IHPSG13_1P_512x64_c2_bm_bist behind the wrapper
``sram_512x64``, which ties the BIST inputs inactive and A_DLY high, drives
the bit mask, and registers the read data. Only 320 of 512 words are used. The
line store's macros use bits 51:0 and the resolved-row store's bits 52:0, and
the bits above are written as 0. The capture registers are in the scan chains,
and the arrays are not (section Scan test).

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=========  ======  ============  ===========  ================================
Clock      Port    func          shift        Uncertainty (hold, setup)
=========  ======  ============  ===========  ================================
``clk``    clk     8.695 ns      40 ns        50 ps, 260 ps
``pclk``   pclk    20 ns         40 ns        600 ps, 600 ps
=========  ======  ============  ===========  ================================

The two clocks are asynchronous. All registers are on ``clk`` except the APB
bridge, which is the only logic on ``pclk``.

Register crossing
~~~~~~~~~~~~~~~~~

An APB access crosses by a four-phase request and acknowledge. The bridge
holds the address, write data and direction, raises ``req``, and waits for
``ack``. The core samples ``req`` through a two-flop synchronizer, performs
the access in one ``clk`` cycle, holds the read data, and raises ``ack``. The
bridge samples ``ack`` through its own synchronizer, completes the APB access
with ``apb_pready``, drops ``req``, and raises a new request only after it has
seen ``ack`` low again. The held address, data, direction and read data are
stable whenever the other side samples them (qualified crossings).

Only the handshake flags are reset. The held values load at the start of
their own transfer and have no reset, so a reset on one side never turns a
request already inside the other side's synchronizer into an access with
reset values.

Resets
~~~~~~

``rst_n`` resets the core and ``presetn`` the bridge. Both are asserted
asynchronously and released through a two-flop synchronizer on their own
clock. Each must stay low for at least 4 ``pclk`` plus 4 ``clk`` periods
(115 ns in functional mode), which clears the handshake and both
synchronizers.

While ``rst_n`` is low, the stream input is ignored, every output is 0, and
the registers take their reset values. The core's reset state reaches the
bridge through its own synchronizer. While the bridge sees the core in reset,
any access ends with ``apb_pslverr``, a request in flight is dropped, and no
register changes. This holds until 3 ``clk`` plus 3 ``pclk`` cycles after ``rst_n``
rises, when the bridge has seen the release. After ``rst_n`` rises, the engine waits
for ``in_sof``. The first input sampled after ``rst_n`` rises is the one at
the third rising edge of ``clk`` after the rise, because the reset synchronizer
releases the core at the second.

While ``presetn`` is low, ``apb_pready`` is low, so the master waits rather
than losing an access that starts in the first cycles after the reset. A write
in flight when ``presetn`` is asserted may or may not be done. ``presetn``
alone never disturbs the stream.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift`` both clocks come from the
tester at 25 MHz, ``scan_en`` and ``scan_mode`` are 1, the reset synchronizers
are bypassed and every clock gate is open. Full scan uses muxed scan flops in
eight chains on ``clk`` and one on ``pclk``, stitched by location after global
placement. No chain crosses a clock or ends on a synchronizer's first stage.
The RTL ties ``scan_out`` to 0, and the flow connects the chains.

Clock gates (``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, test
enable on ``scan_en``) gate the line-store capture registers, the window,
the solver and depth pipelines and the register file.

Scan test
~~~~~~~~~

Every functional flop is a scan flop in a chain, the 314 read capture
registers at the macros included (52 at each line-store macro, 53 at each
resolved-row macro).
The macro's read data is unknown in scan test, so each capture flop has a
test-mode bypass ahead of it. This is one kit mux per used bit
(``sg13g2_mux2_1`` behind the wrapper ``test_mux``, instance
``u_read_bypass``). With ``scan_mode`` at 1 it passes the word being written
to the macro (``wdata``) and with ``scan_mode`` at 0 the macro's ``A_DOUT``.
In a capture cycle the flop therefore takes a value that the chains have set,
and the write-data logic is observed at the capture flops.

The bypass also works outside shift. With ``scan_mode`` at 1 and ``scan_en``
at 0, a capture register loads, in the cycle after its macro's read, the word
on that macro's write data. For the line store this is the arriving pixel of
the same column, so the window's two older rows repeat the arriving row. A
frame whose rows are all equal then gives the outputs of functional mode on
every row but the last, which the line sequencer emits with no arriving
pixel. The resolved store's reads return its pending write word instead of
the row above, so a test of this mode sets ``CTRL.BYPASS``.

Scan cannot reach the SRAM arrays, the ``A_DOUT`` pins or the read path from
``A_DOUT`` through the mux to the capture flop. The logic that drives the
macros' address and enable pins ends at the macro and is not observed by scan
either. The macros' own test inputs are tied in the wrapper: ``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` to 0, and ``A_DLY`` to 1.

Each mode has its own constraints (``constraints/func.sdc`` and
``constraints/shift.sdc``), which sign-off reads as they stand. In ``func``
they hold ``scan_en`` and ``scan_mode`` low and give the scan ports only a
bound. The flow optimizes against ``flow/flow.sdc``, which reads the ``func``
constraints and then frees the two test controls and times the scan ports at a
quarter of the period. Repair then sees the shift paths together with the
functional ones, so the chains get their hold buffers and ``scan_en`` its
buffer tree in the same passes.

Floorplan
---------

The block is a rectangle twice as wide as it is high. The six macros take
0.90 mm2 (each is 784.5 um by 191.3 um). The plan counted about 31,000 cells
and a core near 2,390 um by 1,195 um, but at three candidates the engine
synthesizes to 90,697 logic cells without buffers and ties (third pass, commit
e628318), so the planned size is now about 91,000 logic cells (run record
"Sizing: NUM_CANDIDATES").

The outline was frozen with the RTL, at the third pass's synthesis, so that
standard cells and macros fill 53% of the core (which is how the flow counts
core utilization). The die is 2780.16 um by 1402.38 um and the core 2760.00 um
by 1379.70 um, inside a margin of about 10 um on the site and row grid. The
flow takes this outline as fixed. Later RTL changes move the utilization
instead: with lane 1's completed sums (645 more logic cells) the floorplan
check measures 53.05%. The size check's limit of 93,000 logic cells would give
about 54.3%. The partner choice with L takes it to 58.05% (106,581 logic
cells), which stands as an open miss of the floorplan check.

Every signal pin of a macro is on one long edge, so the macros sit along the
north and south edges with their pins facing a west-to-east channel. The
stream then never crosses a macro, and the capture flops sit in the channel
next to the pins.

==========================  =======  ===========  =============================
Macros, west to east        Edge     Orientation  Pins face
==========================  =======  ===========  =============================
``u_line_mem0``             north    R0           south
``u_line_mem1``             north    R0           south
``u_resolved_mem0``         north    R0           south (upper of the stack)
``u_resolved_mem1``         north    R0           south (lower of the stack)
``u_line_mem2``             south    MX           north (under ``u_line_mem0``)
``u_line_mem3``             south    MX           north (under ``u_line_mem1``)
==========================  =======  ===========  =============================

The resolved-row macros are stacked at the north-east with a gap of 80 um
between them, which holds the upper macro's capture flops, their bypass muxes
and its wiring. Release 1.0 had a 50 um gap. With the capture flops in the
chains and a bypass mux on each, the wiring inside the gap grew from 15.5 mm
to 37.5 mm (tree-stage databases of release 1.0 and of the third release 1.1
build), and global routing overflowed on over 800 edges at the gap and over
the lower macro, so the lower macro moved 30 um south. The north edge therefore needs three macro widths, about 2,370 um
with gaps, which a 53% outline gives from about 0.59 mm2 of cells. With fewer
cells the floorplan is redesigned before the outline is frozen; the RTL is
never padded to fit.

The gap opens only to the west, and a placer that measures wires by their
half perimeter does not see the lower macro. Left alone, it filled the gap
with the lower macro's flops and put the upper macro's flops under the lower
macro, so their routes went round it. The gap is therefore kept free during
global placement. Afterwards the upper macro's capture flops are placed under
their pins, and every net that crosses the gap's edge gets a buffer at the
mouth, so that each part of such a net is as long as its estimate.

The other five macros face the channel, but the placer still put their capture
flops and the drivers of their address and control pins where the logic pulled
them, and in the third pass the data outputs of four of them carried up to
102 fF against the limit of 64. After global placement every capture flop is
therefore placed in the two rows just beyond the halo under its ``A_DOUT`` pin,
with its clock gate in the third row. An address or control pin whose net has
no other load gets its driver moved under it, and a shared one gets a buffer of
its own there.

Each macro's ``A_CLK`` is taken off the clock net before the tree is built and
joined afterwards to the tree where it arrives with the macro's capture flops,
directly or behind up to four buffers of its own. Left to the tree builder, the
macros formed a tree of their own that clocked them 0.4 to 0.8 ns after their
capture flops.

The channel is about 810 um high in the west, between the line-store rows,
and about 760 um in the east, under the resolved stack. The line store and
window lie in the west, the edge detector and the solver's front end in the
middle, the solver's decision logic under the resolved stack, and the depth
unit at the east edge next to the output pins. The south edge east of
``u_line_mem3`` (about 800 um) carries the 105 APB, scan, clock and reset
pins, and the register file sits just north of them.

=================  ======  =====================================================
Pins               Edge    Notes
=================  ======  =====================================================
``in_*``           west    next to the line store and input registers
``out_*``          east    next to the depth unit and output registers
``apb_*``          south   east of ``u_line_mem3``
``scan_*``         south   east of ``u_line_mem3``
clocks, resets     south   east of ``u_line_mem3``
=================  ======  =====================================================

No pin is on the north edge.

Power grid
~~~~~~~~~~

Metal1 carries the standard-cell rails and TopMetal1 the straps, and the
block's power pins are those TopMetal1 straps. Each rail takes its current
from every TopMetal1 strap that crosses it, through a via stack. Over each
macro, Metal5 straps cross the macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and join TopMetal1. The channel has no Metal5
straps. Metal5 runs east to west like the rails, so straps there could only
reach TopMetal1, and in release 1.0's sign-off IR map they carried at most
4.4 uA a segment against 380 uA on a TopMetal1 segment. Their tracks now go to
signal routing, since Metal5 is the only signal layer that can cross the
macros. Signals use Metal1 to Metal5, and TopMetal2 is left to the chip.
Static IR drop must stay within 1% per rail, the block's share of the chip's
3% (integration notes, section Power), fed where the chip's TopMetal2 straps
cross the TopMetal1 pins.

Decap
~~~~~

After global routing, 2 nF of the kit's decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``, 35.5 and 17.9 fF at the typical corner) go into the rows
of the largest static drop first, about half of the free row space. The
block switches about 0.52 nF a cycle (86.6 mW at 1.2 V and 115 MHz), so the
decap holds about four cycles of that charge. The other half of the free space
stays open for the routed repair, the ECO and spare-cell changes, and plain
fill closes the rows after routing. Decap cells placed after routing break the
kit's Metal1 spacing rule against the router's wires, which is why they go in
first. They are locked, so the fill removal of the later stages keeps them.
The capacitance of each cell comes from the kit's transistor models
(``make -f flow/flow.mk decap-capacitance``).

Timing budgets
~~~~~~~~~~~~~~

The macro's clock-to-output at the slow corner is 6.50 ns at 0.2 ns clock
slew and 12 fF, 6.82 ns with the 5% derate. With 260 ps of uncertainty,
about 0.35 ns of scan flop setup and about 0.19 ns in the test-mode bypass mux,
about 1.1 ns remains for the wire from ``A_DOUT`` to the capture flop, for skew
between the macro's clock pin and that flop, and for the clock path's derate.
The setup and mux figures are from the worst placed read path
(``make -f flow/flow.mk read-paths``, ``u_line_mem1`` at 1.126 ns of slack with
ideal clocks). Capture flops therefore sit
within about 50 um of their pins, and the clock tree balances the macro
clock pins with the flops. The input budget leaves about 4.2 ns from ``in_*``
to the first flop and the output budget about 4.9 ns from the last flop to
``out_*``. The APB ports keep about 9.1 ns inside the block.

The clock trees start at the ports, with leaves of at most seven sinks, one
under the library's fanout limit of eight, so that the control register and
its frame copy each keep a free place for the flop of the dominance-rule
change. On the routed design, with extracted parasitics at the slow corner,
the flops of each clock must lie within 0.5 ns of one another, and each
macro's clock pin within 0.3 ns of its capture flops. The second figure is
the share of the 1.1 ns above that we give to skew. The block is one flat
level, so its flat timing is the level's own timing and no separate
hierarchy analysis applies.

Spare cells
~~~~~~~~~~~

The base carries spare cells so that a later logic change can be made in
metal only. A change takes a spare's inputs off their ties and wires its output
in, and no other cell moves. The spares come in clusters of the same fifteen
cells, and every output is left open.

======================  ===========  =========================================
Cell                    Per cluster  Inputs
======================  ===========  =========================================
``sg13g2_sdfrbpq_1``    2            D, SCD, SCE low, RESET_B high, CLK on
                                     ``clk``
``sg13g2_slgcp_1``      1            CLK, GATE, SCE low
``sg13g2_nand2_1``      1            high
``sg13g2_nor2_1``       1            low
``sg13g2_inv_1``        1            high
``sg13g2_buf_2``        1            low
``sg13g2_mux2_1``       1            high
``sg13g2_xor2_1``       1            low
``sg13g2_a21oi_1``      1            high
``sg13g2_o21ai_1``      1            high
``sg13g2_tielo``        2            (drives the low inputs)
``sg13g2_tiehi``        2            (drives the high inputs)
======================  ===========  =========================================

Each tie cell drives seven inputs of its own cluster, one under the fanout
limit of eight, so that a change can also take a constant from it. Every spare
but the flops is dont_touch, so that repair and the tree builder leave them
alone. A spare is named ``spare_NN_KIND_I`` after its cluster, for example
``spare_07_mux2_0``, and the checks know the spares by that prefix. The
floorplan check holds their ties, open outputs, clock and dont_touch on the
placed and the final database.

The spare flops are clocked by ``clk``, so a change that uses one rewires only
D and Q. Left on the clock net while the tree is built, they spread the
ungated tree over the whole core and widened its skew (run record "Spare
cells"). The clock tree stage therefore takes them off the net before the
tree is built, as it does the macros' clock pins, and afterwards hangs each
cluster's pair on a nearby net of the ungated tree, behind up to four buffers
of its own, where it arrives closest to the median of the clock's flops. The
flops carry no dont_touch, which would refuse that reconnection. Their data
inputs are constant, so no timed path starts or ends at them. They are in no
scan chain, because they are created after the chains are stitched, and the
floorplan check fails a spare flop found in a chain. A spare flop that a
change takes into use therefore stays outside the chains unless the change
also rewires its neighbours' SCD.

The spare clock gate has its CLK tied low, so it is no sink of the tree and
its GCLK stays low. A change that uses it moves CLK onto a leaf net of ``clk``
with a free place, GATE onto the enable and SCE onto ``scan_en`` like every
other gate. Leaves are built with at most seven sinks, so most have one free
place.

The spares are placed after global placement on a grid that follows the
floorplan. The core is cut into seven columns of 394 um. Under the centre of
each column the rows between the macros and their halos form spans, and each
span gets its length over 345 um, rounded and at least one, of evenly spread
clusters. That gives three clusters a column across the west channel, four in
the middle column, which runs the full height between ``u_line_mem1`` and the
resolved stack, and three in each east column under the stack. The
resolved-row gap takes no cluster, because it reaches the channel only
through its mouth and its rows are full of the upper macro's capture flops,
muxes and mouth buffers. The 22 clusters hold 330 cells. The
cells of a cluster are laid out in a block about 24 um wide round its centre
and legalized by detailed placement with everything else.

On the tree-stage database of the fourth release 1.1 build
(``runs/spare_map.txt``), every standard cell outside the resolved-row gap lies
within 262 um of the centre of its nearest cluster, and half of all cells
within 140 um. The gap's own cells, the upper macro's capture flops and their
clock and mouth buffers, lie up to 453 um from a cluster, so a change there
takes its spares from the west end of the gap or from under the stack.

The 330 spares take about 5,870 um2, 0.16% of the core. We count every one
of them against the size figure of 93,000 logic cells, although that figure
leaves ties and buffers aside. The release 1.1 synthesis of the base had
91,600 logic cells (sign-off's size check), and the ECO revision adds about
100 (102 in release 1.0), so with the spares about 92,030 were used and about
970 left. With the partner choice with L the synthesis has 106,581, so the
figure is exceeded by about 13,900 with the spares. The size check reads the synthesized netlist, which holds no
spares, so the check itself does not see them. The buffers that join the
spare flops to the tree come on top.
