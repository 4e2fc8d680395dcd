Almach-DPD design plan
======================

Almach-DPD refits the predistortion weights of 16 transmit chains, one chain at
a time. For each chain it captures 512 pairs of actuator input *u* and aligned,
gain-normalized feedback *y*, builds a memory-polynomial basis Φ of the
feedback, and solves the damped least-squares problem

.. math::

   \min_w \lVert u - \Phi w \rVert^2 + \lambda \lVert w \rVert^2

for the 32 complex weights *w* by conjugate gradient on the normal equations
(CGLS). The solver starts from the chain's previous weights, runs the iteration
count that software sets, streams the new weights to the actuator bank and keeps
them as the chain's next warm start. Every accepted sample also leaves east as
its residual against the prior weights, at a fixed latency.

This document is the specification. The ports and registers, and what happens
where two requests meet, are in *Almach-DPD interface*. The reference model in
``model/`` follows this document bit for bit.

Targets
-------

=====================================  ============================================
Target                                 Value
=====================================  ============================================
Core clock                             1.15 GHz (869.565 ps), then 1.2 GHz
                                       (833.333 ps) after the ECO and in the
                                       metal revision
APB clock                              100 MHz, asynchronous
Corners                                SS, 0.63 V, 100 °C with OCV; hold also at FF
Uncertainty                            25 ps setup, 8 ps hold
Port delays at 1.2 GHz                 capture 375 ps, residual 415 ps, weight
                                       port 350 ps, APB 4.0 ns; the same fractions
                                       of the period at 1.15 GHz
Residual latency                       at most 22 cycles
Capture rate                           one pair every 32/``LANES`` cycles
Iteration                              at most 32,768/``LANES`` + 200 cycles
Size                                   97,467 cells and 14,658 um² of cells at
                                       4 lanes (141,978 and 20,859 um² at 8 lanes),
                                       see Size
Modes                                  functional, and scan shift at 100 MHz on
                                       eight balanced chains
Vt mix                                 SLVT at most 32% of cells (20% in the base
                                       by this plan), LVT unrestricted
Outline                                rectangle, 2:1 east-west, 62% utilization
                                       at RTL freeze
Pin sides                              capture west, residual and weights east,
                                       APB south
Signal routing                         M1 to M7
Static IR drop                         at most 3% per rail
ECO                                    all rounds together touch at most 5% of
                                       instances and grow cell area at most 2%
Spare cells                            every register within 20 um of a complete
                                       spare group
=====================================  ============================================

Block and names
---------------

The block is one level, ``almach_dpd``, implemented flat. The broadcast and
reduction paths that set the clock span the whole die, so a partition boundary
would cut exactly the paths that need the most care. The sign-off's own timing
is therefore the flat timing of the block.

============================  =============================================
Item                          Name
============================  =============================================
Top module, sign-off level    ``almach_dpd``
Core clock and reset          ``clk``, ``rst_n`` (active low)
APB clock and reset           ``apb_pclk``, ``apb_presetn`` (active low)
Modes                         ``func``, ``shift``
Sizing parameter              ``LANES``, 4 or 8 (4 in this design)
Module prefix                 ``dpd_``
============================  =============================================

``LANES`` selects how many lanes share the 32 basis columns. Only 4 and 8 are
legal, because a lane must own a whole number of delays. Elaboration stops
with an error for any other value.

Units
-----

=====================  ========================================  ====================
Unit                   Contents                                  Memories
=====================  ========================================  ====================
``dpd_capture``        West port, pacing, framing checks,        2 x 256x64
                       capture store (u and y of the capture)
``dpd_basis``          \|y\|², \|y\|⁴, \|y\|⁶, products           none
                       y·\|y\|^2k, feedback energy
``dpd_lane`` x LANES   Basis stores of its delays, complex       2 x 256x128 per delay
                       multiplier, accumulators, its slices of
                       w, p and s
``dpd_broadcast``      Balanced register pipeline from the       none
                       sequencer and scalar unit to every lane
``dpd_reduce``         Cross-lane adder tree and maximum tree    none
``dpd_scalar``         Norms, float unit, divider, residual      none
                       update, exponent choice
``dpd_vector_store``   r and q, 512 samples each                 4 x 256x64
``dpd_weight_store``   Warm starts of 16 chains, valid flags,    1 x 256x64
                       east weight port
``dpd_sequencer``      Chain loop, phases, iterations, status    none
``dpd_apb_regs``       APB4 registers (``apb_pclk`` domain)      none
``dpd_cdc``            Snapshot and status handshakes            none
Wrappers               ``dpd_sram_256x64``,                      kit cells and macros
                       ``dpd_sram_256x128``,
                       ``dpd_clock_gate``, ``dpd_sync``,
                       ``dpd_reset_sync``, ``dpd_clock_mux``
=====================  ========================================  ====================

A lane owns *D* = 8/``LANES`` delays, each with its four odd orders as four
columns. Lane *L* owns delays *D·L* to *D·L+D−1*. Each delay has an SRAM pair:
SRAM A holds samples 0 to 255 and SRAM B samples 256 to 511, at address
*n* mod 256. The design holds 16 basis SRAMs at either lane count, and 23 SRAMs
in all.

Size
----

The design is built with four lanes. Synthesis of the RTL of release 2.2 gives
97,467 cells with 14,658 um² of cell area at four lanes and 141,978 cells with
20,859 um² at eight, beside 23 SRAMs of 27,387 um² at either count. The first
estimate of about 85,000 instances was made for eight lanes, which come out
67% larger. Four lanes is the legal setting nearest that estimate, and the one
that sign-off fits, because sign-off fits this machine up to about 110,000
synthesized cells in one level (*First placement of the full RTL*). Both
settings have the same function and the same SRAMs. At four lanes each lane
works through two delays, so a pass takes twice the cycles (see Schedule).

The four-lane columns come from the synthesized netlist of the RTL of
commit 53beda2, which every layout run of release 1.2 used (runs r25 to r27).
The eight-lane columns come from the same synthesis script and constraints at
``LANES=8``.
``make unit-table`` writes the table from both netlists.

.. include:: unit_size.rst

Registers, SRAMs and the RTL's own clock gates keep the names of their RTL
instances, so they are counted in their own unit. Every other cell, the clock
gates that synthesis adds among them, is counted in the unit whose registers,
SRAMs and clock gates its outputs reach. A cell whose outputs
reach several units, such as a buffer on a broadcast net, is counted in the one
unit that drives it. The few cells that neither rule places are counted under
Top level, with the clock mux and the reset synchronizers. The SRAM area is
that of the macros' LEF outlines.

RTL freeze
~~~~~~~~~~

RTL freeze was declared at commit 5f1c32d for release 1.0. Release 1.1 changes
the frozen RTL once, at commit d210fbb, for the reason that the power table of
release 1.0 gives (see Power): the SRAM clock pins took 71.1 of the 108.8 mW of
Liberty power in the base, on edges that mostly accessed nothing. Each SRAM
wrapper gains a clock gate and a ``scan_en`` port, and the four units that hold
SRAMs pass ``scan_en`` on. The bench, the model and every port stay as they
were, and the bench's runs, coverage and mutants are unchanged (run r22,
*SRAM clock gates on the base*). The sign-off counts 97,624
synthesized cells at four lanes (run r24, *Release 1.1 sign-off*), against
97,551 in release 1.0.

Release 1.2 changes the frozen RTL once more, at commit 53beda2, so that
software can tell a revision made on the metal layers alone. Such a revision
can set a bit only where a tie cell of the other value already stands in the
layout. ``ID[11:8]``, which read 0, therefore becomes ``METAL_REVISION`` and
comes from ``dpd_metal_revision`` in the APB unit. Four low ties
(``u_lo0`` to ``u_lo3``) drive the bits, and beside each stands a high tie
(``u_hi0`` to ``u_hi3``) whose output is open. The ``keep`` attribute holds
all eight through synthesis. The bits read 0 in the base, so no value at any
port or register changes, and the locked bench passes unchanged on the new
RTL. The unit table counts 97,615 cells in the netlist of this RTL.

Release 2.2 changes the RTL at commit e8d1c71 to mend two faults that the
bench's framing and floor runs show at the ports. The sequencer takes the
chain of the waiting beat when it leaves ``IDLE``, so that ``STATUS`` shows
the new chain through PRIOR. The scalar unit rounds r24 and q24 in a sum one
bit wider, so that a value within 128 of 2\ :sup:`31` saturates to
2\ :sup:`23` − 1. The lane tile holds neither unit and is unchanged.

Data formats
------------

Every value is an integer mantissa with an implied scale. Within the block the
scale of *u* and *y* is one least significant bit (LSB) of the 16-bit ports,
so *u* and *y* have exponent 0.

=========================  ===================================================
Quantity                   Format
=========================  ===================================================
u, y                       16-bit two's complement I and Q, exponent 0
Basis Φ                    16-bit I and Q, exponent 0 for order 1, and the
                           orders 3, 5, 7 in the same units (see below)
w, p, s (lane flops)       24-bit I and Q mantissas, one exponent per vector
r, q (vector store)        32-bit I and Q mantissas, one exponent per vector
α, β, λ, norms             Scalar float, 16-bit unsigned mantissa and exponent
Lane accumulators          50-bit I and Q
Residual port              24-bit I and Q, eight fraction bits below the u
                           LSB (value = r·2⁸), saturated
Weight port and store      16-bit I and Q, Q3.13 (value = w16·2⁻¹³),
                           saturated
Exponents                  10-bit two's complement, −512 to 511, saturated,
                           except Ea and Eq (see Solver)
=========================  ===================================================

A vector *v* with mantissas *m*\ :sub:`k` and exponent *E* has the values
*m*\ :sub:`k`·2\ :sup:`E`. A vector whose mantissas are all zero has the
exponent −512.

Rounding and helper functions
-----------------------------

The following functions are used throughout. All arithmetic is exact on
integers unless a function below says otherwise.

``rsh(x, s)``
   Round to nearest with ties toward plus infinity, by a right shift of *s*
   places: ⌊(x + 2\ :sup:`s−1`) / 2\ :sup:`s`⌋ for *s* > 0, *x* for *s* = 0,
   and x·2\ :sup:`−s` for *s* < 0. A right shift is exact for any *s* up to 63,
   and a shift beyond 63 gives the same result as 63.

``sat(x, n)``
   Clamps *x* to −2\ :sup:`n−1` … 2\ :sup:`n−1` − 1.

``usat(x, n)``
   Clamps a non-negative *x* to 0 … 2\ :sup:`n` − 1.

``len(x)``
   The number of bits needed for *x* without its sign: the bit length of *x*
   for *x* ≥ 0, and of −x−1 for *x* < 0. A value fits *n*-bit two's
   complement exactly when len(x) ≤ n−1.

``esat(e)``
   Clamps an exponent to −512 … 511.

A complex function applies to I and Q alike, and len of a complex value is the
larger of the two.

Scalar float
~~~~~~~~~~~~

A scalar float has an unsigned 16-bit mantissa *m* and a 10-bit exponent *e*,
value m·2\ :sup:`e`. It is normalized (2\ :sup:`15` ≤ m < 2\ :sup:`16`) or zero
(m = 0, e = −512). All scalars are non-negative. Each operation truncates.

``flt(X, E)``
   Of a non-negative integer *X* with exponent *E*. Zero gives zero. Otherwise,
   with *b* the bit length of *X*, m = ⌊X / 2\ :sup:`b−16`\ ⌋ and e = E + b − 16
   (a left shift where b < 16).

``fmul(a, b)``
   Zero if either is zero. Otherwise P = m\ :sub:`a`·m\ :sub:`b`; if
   P ≥ 2\ :sup:`31`, m = ⌊P/2\ :sup:`16`⌋ and e = e\ :sub:`a` + e\ :sub:`b` + 16,
   else m = ⌊P/2\ :sup:`15`⌋ and e = e\ :sub:`a` + e\ :sub:`b` + 15.

``fadd(a, b)``
   If one is zero, the other. Otherwise let *g* be the operand with the larger
   exponent (*a* on a tie) and *h* the other, and d = e\ :sub:`g` − e\ :sub:`h`.
   S = m\ :sub:`g` + ⌊m\ :sub:`h`/2\ :sup:`d`⌋ (zero for d ≥ 16). If
   S ≥ 2\ :sup:`16`, m = ⌊S/2⌋ and e = e\ :sub:`g` + 1, else m = S and
   e = e\ :sub:`g`.

``fdiv(a, b)``
   Zero if either is zero. Otherwise Q = ⌊m\ :sub:`a`·2\ :sup:`16` / m\ :sub:`b`⌋.
   If Q ≥ 2\ :sup:`16`, m = ⌊Q/2⌋ and e = e\ :sub:`a` − e\ :sub:`b` − 15, else
   m = Q and e = e\ :sub:`a` − e\ :sub:`b` − 16.

Every resulting exponent passes through esat. A result whose exponent
saturates keeps its mantissa.

Basis generator
---------------

For a feedback sample *y* (I and Q, 16 bits each):

.. code-block:: text

   m2 = usat(rsh(yI*yI + yQ*yQ, 15), 16)
   m4 = usat(rsh(m2*m2, 15), 16)
   m6 = usat(rsh(m4*m2, 15), 16)
   b1 = y
   b3 = sat(rsh(y*m2, 15), 16)
   b5 = sat(rsh(y*m4, 15), 16)
   b7 = sat(rsh(y*m6, 15), 16)

The basis row of sample *n* has 32 columns. Column k = 4·j + o holds order
index *o* (0 to 3 for orders 1, 3, 5, 7) of the sample delayed by *j* (0 to 7):
Φ\ :sub:`n,k` = b\ :sub:`2o+1`\ (y\ :sub:`n−j`). A sample before the first of the
capture counts as zero, so Φ\ :sub:`n,k` = 0 for n < j.

The feedback energy of a capture is F = Σ m2 over its 512 samples (25 bits).

Capture and residual
--------------------

Before the first beat of a capture is accepted, the lanes load the chain's
prior weights. The weight store holds them as Q3.13 values *w16*, which load
as mantissas w16·2⁸ with the exponent −21. A chain with no valid warm start
loads the identity weights: *w16* = 8192 (1.0) in column 0, and zero elsewhere.

For each accepted sample *n* (I and Q alike):

.. code-block:: text

   x  = u[n]*2^21 - sum over k of Phi[n,k]*w[k]    (complex product, exact)
   r0 = sat(rsh(x, 13), 32)                          exponent Er = -8
   res_data = sat(r0, 24)

The residual port therefore carries r·2⁸ in 24 bits, saturated, which is the
residual in units of 1/256 of the input LSB. A beat is discarded by framing
errors, but its residual is still sent (see *Almach-DPD interface*,
*Capture framing*).

The capture also tracks Mr = the largest len over I and Q of every r0, which the
first column pass uses.

Solver
------

The solver starts when a capture of 512 good beats ends, its chain is enabled
in the snapshot, and F ≥ ``FEEDBACK_FLOOR``. It runs K = ``ITERATIONS``
iterations of the rotated CGLS loop. Each iteration is a column pass (fused
with the update of r by the previous iteration's α and q) and then a row pass.

.. code-block:: text

   gamma = 0, alpha = 0, first = true
   for it in 1..K:
      # column pass
      Er' = esat(max(Mr + Er, alpha == 0 ? -inf : 16 + e_alpha + Mq + Eq) + 1 - 31)
      for n in 0..511:
         r'[n] = sat(rsh(r[n], Er' - Er) - rsh(m_alpha * q[n], Er' - e_alpha - Eq), 32)
         r24[n] = sat(rsh(r'[n], 8), 24)
      r = r', Er = Er', Mr = max len(r'[n])
      acc[k] = sum over n of conj(Phi[n,k]) * r24[n]        exponent Ea = Er + 8
      s = vector_op(acc, 49, Ea, lambda, w, -1)
      gamma' = norm(s)
      if gamma' == 0: end the solve
      if first: p = s
      else:     beta = fdiv(gamma', gamma); p = vector_op(s, 23, Es, beta, p, +1)
      # row pass
      for n in 0..511:
         t[n] = sum over k of Phi[n,k] * p[k]                (exact)
         q[n] = sat(rsh(t[n], 13), 32)                       exponent Eq = Ep + 13
      Mq = max len(q[n])
      divisor = fadd(normq(q, Eq), fmul(lambda, norm(p)))
      if divisor == 0: alpha = 0; end the solve
      alpha = fdiv(gamma', divisor)
      w = vector_op(w, 23, Ew, alpha, p, +1)
      gamma = gamma', first = false

Ea and Eq are exact, without esat, and may leave the 10-bit range, so q keeps
its value when the exponent of p is near 511.

When the solve ends at a zero γ′, α is taken as zero afterwards, because the
column pass has already applied the last update of r. When it ends at a zero
divisor, α is zero and w keeps its value. Either way the weights that the solve
has are sent. Zero feedback with λ = 0 therefore never divides 0 by 0.

Norms
~~~~~

``norm(v)`` of a lane vector (24-bit mantissas, exponent *E*) is
flt(N, 2E + 8), with N = Σ\ :sub:`k` (vI·t(vI) + vQ·t(vQ)) and
t(x) = sat(rsh(x, 8), 16). Each product is non-negative, so N is exact.

``normq(q, E)`` of a vector-store vector (32-bit mantissas) is
flt(N, 2(E+8) + 8), with q24 = sat(rsh(q, 8), 24) and
N = Σ\ :sub:`n` (q24I·t(q24I) + q24Q·t(q24Q)).

Vector operation
~~~~~~~~~~~~~~~~

``vector_op(A, bA, EA, c, B, sign)`` forms A·2\ :sup:`EA` + sign·c·B for every
column *k* and normalizes the result to 24-bit mantissas with one exponent. *A*
is a 50-bit accumulator (bA = 49) or a 24-bit vector (bA = 23), *c* a scalar
float and *B* a 24-bit vector with exponent *EB*.

.. code-block:: text

   Etop = max(bA + EA, c == 0 ? -inf : 39 + e_c + EB) + 1
   Ex   = Etop - 51
   x[k] = rsh(A[k], Ex - EA) + sign * rsh(m_c * B[k], Ex - e_c - EB)   (52 bits)
   L    = max over k of len(x[k])
   if every x[k] is zero: mantissas 0, exponent -512
   else: m[k] = sat(rsh(x[k], L - 23), 24), exponent esat(Ex + L - 23)

The exponent arithmetic is exact on integers. Shift amounts that come out below
−63 do not occur, because the larger term is aligned to the top of the 52-bit
word.

Output and result
~~~~~~~~~~~~~~~~~

After the solve, coefficient *k* leaves as w16 = sat(rsh(m\ :sub:`k`, −13 − Ew), 16)
for I and Q. Beat *b* (0 to 15) carries coefficients 2b and 2b+1, and the same
16 words are written to the weight store as the chain's warm start.

While the weights leave, the scalar unit makes one more pass over the vector
store with the final α and q, as in a column pass, and reports
``normq(r', Er')`` as the chain's residual energy in ``RESULT``.

Convergence of the fixed-point solver
-------------------------------------

The reference model's convergence run (``make model-converge``) fits a
synthetic power amplifier with memory and 2.6 dB of compression at the peak,
driven by 24 tones within ±0.2 of the sample rate at −12 dBFS RMS. It starts
from the identity weights and compares the fixed-point solver with the same
CGLS in double precision. Energies are in dB relative to the energy of u, as
measured through the refitted Q3.13 weights.

==============  ==============  ==============  ==============  ==============
Iterations      Model, λ = 0    Double, λ = 0   Model, λ = 2²⁴  Double, λ = 2²⁴
==============  ==============  ==============  ==============  ==============
0 (identity)    −21.9           −21.9           −21.9           −21.9
1               −23.1           −23.1           −23.1           −23.1
3               −24.0           −24.0           −24.0           −24.0
5               −24.5           −24.5           −24.5           −24.5
6               −31.5           −31.9           −31.2           −31.9
8               −32.0           −35.9           −32.1           −35.1
==============  ==============  ==============  ==============  ==============

The fixed-point solver tracks double precision to 0.01 dB for five iterations.
From the sixth it falls behind, by 3.9 dB at eight iterations with λ = 0. A
double-precision solver with α and β cut to 16 bits stalls at the same point,
so the 16-bit scalar mantissas set this limit. The unnormalized q in ``normq``
adds about 0.4 dB at the sixth iteration. You should therefore expect about
10 dB of improvement per refit on this case, and use more refits rather than
more than six iterations.

Schedule
--------

Phases and their cycle budgets at each lane count:

=====================  ==============  ==============  ===================================================
Phase                  4 lanes         8 lanes         Work
=====================  ==============  ==============  ===================================================
Snapshot               at most 41      at most 41      registers copied from the APB domain
Prior weights          38              38              weight store to the lanes' w registers
Capture                4,096           2,048           512 beats, one every 32/``LANES`` cycles, residual r0
Check                  23 or 29        23 or 29        last beat's residual, then ``IDLE`` (23), or λ and
                                                       the setup of the first column pass (29)
Iteration, repeated    at most 8,392   at most 4,296   column pass, s, γ′, β, p; row pass, q, α, w
First weight beat      48              51              from the last w update, w read out, converted and
                                                       written to the weight store, first word fetched
Output                 539             539             weights east and into the weight store, RESULT
                                                       pass over the 512 stored samples
=====================  ==============  ==============  ===================================================

A row pass and a column pass each take 512 samples at one sample every
32/``LANES`` cycles, which is 16,384/``LANES`` cycles. In a column pass each lane
accumulates one product a cycle. An iteration is timed from the start of its
column pass to the end of its w update, so it takes 32,768/``LANES`` cycles plus
an overhead of at most 200 cycles. The overhead covers pipeline fill and drain,
two divisions, three vector operations of a few cycles per column each, and the
exponent choices. The prior weights take one clear command and 37 load steps,
which do not depend on the lane count. The snapshot before them waits for its
handshake with the APB domain, at most 30 ns and five cycles while the APB side
is out of reset, which is 39 cycles at 1.15 GHz and 41 at 1.2 GHz.

The check is timed from the edge that accepts a capture's last beat. It waits
for that beat's residual to leave the 19-cycle pipeline, so the sequencer is
back in ``IDLE`` 23 cycles after the beat, or starts the first column pass 29
cycles after it, once the scalar unit has converted λ and set up the pass.

The output phase starts when the solve ends, normally at the end of the last w
update. The lanes read w out through the broadcast and the reduction tree one
column a cycle, and the 16 words are written into the weight store before the
first is fetched for the port. ``wgt_valid`` therefore
rises 44 + 2·log2(``LANES``) cycles after the phase starts, and one cycle later
in ``almach_dpd8``, whose lane tiles register the command once more. The
RESULT pass reads the 512 stored samples one a cycle, so the phase ends 539
cycles after it starts, or two cycles after the actuator takes beat 15 if that
is later.

The bench measured 8,348 cycles an iteration at four lanes in run r16 (*Whole
sign-off of both revisions*), and
4,238 cycles with beats 4 cycles apart at eight lanes in run r17 (*Bench at
eight lanes*).

The residual latency is counted from the clock edge at which the port accepts a
beat, which also loads the port registers, to the edge at which ``res_valid``
rises with its residual:

===============================================  =======  =======
Stage                                            4 lanes  8 lanes
===============================================  =======  =======
Basis orders, order 7 last                       8        8
Lane, last column multiplied and row summed      4        4
Reduction tree, one level per halving            2        3
Subtract from the delayed u                      1        1
Round to r0                                      1        1
Saturate to the port width                       1        1
Padding register                                 1        0
Output register                                  1        1
Total, against the limit of 22                   19       19
===============================================  =======  =======

The latency is fixed for every beat of a capture, including beats that a framing
error discards. A lane issues its columns so that the last one, order 7 of the
new sample, enters its multiplier in the cycle after the basis generator forms
it. At eight lanes a lane has one delay, and the sequencer starts its four
columns one cycle after the beat, so that they leave the broadcast's three
levels as the orders become ready. At four lanes each lane
issues the columns of its older delay first, while the new sample's orders are
still being formed. The capture unit pads the residual pipeline to 19 cycles at
either lane count, and elaboration stops if the tree leaves no room for the
padding. The bench measured 19 cycles at four lanes in run r16 and at eight
lanes in run r17.

Clocks and resets
-----------------

``clk`` runs at 869.565 ps (1.15 GHz), and at 833.333 ps after the ECO.
``apb_pclk`` runs at 10 ns and is asynchronous to ``clk``. Port budgets are
fractions of the period: capture 45%, residual 49.8%, weight port 42%, APB 40%.
The setup uncertainty is 25 ps and the hold uncertainty 8 ps.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Each raw reset enters a two-stage synchronizer of its own
domain and is then registered once more in each unit, so the reset net of a
unit stays local. Data flops are not reset, valid and state flops are. Every
clock gate is held open while its unit's reset is asserted, because a
synchronous reset needs clock edges.

The minimum reset lengths and what each reset does alone are given in
*Almach-DPD interface*, *Resets*.

Floorplan
---------

The core is a 2:1 rectangle, east-west, sized for 62% utilization (cells, taps
and macros over the core) once the RTL is frozen. The macros take 27,387 um²
(16 x 1,404.5 um² and 7 x 702.2 um²). The floorplan script derives the outline
from the synthesized cell area and the growth of the scan flops, and prints it.
For the frozen RTL it printed (run r18, *Base rebuilt with scan_en free in
shift mode*, gives the whole printout):

.. code-block:: text

   core_area: cells 14666.8 um2, scan growth 1429.1 um2, macros 27387.4 um2
   core_area: core 374.760 x 187.380 um, utilization 61.9% (target 62%)

The 16 basis SRAMs form one row along the north edge, in lane order from west
to east. The two SRAMs of a pair face each other across a pin channel of 8 um,
the west one (A) turned R180 and the east one (B) mirrored MX, so that ``clk``,
``ce_in``, ``we_in`` and ``addr_in`` sit at the south end beside the band of
logic and ``rd_out`` at the far end. A pair is 41.44 um wide, and neighbouring
pairs stand back to back at a pitch of 43.04 um, so the row spans 342.72 um
and each lane's two pairs take 86.08 um of it. The row is flush with the west
edge of the core, which leaves an east margin of 32.04 um. A soft placement
blockage covers that margin beside the row, so that placement puts logic
there only where it has no better place.

Rows narrower than 14 um beside a macro get no tap cells, so every row segment
in the macro bands that is narrower than 14 um (pin channels, back-to-back gaps)
gets a hard placement blockage.

The 256x64 SRAMs stand along the south edge: the capture pair at the west end
near the capture pins, the vector store 20 um either side of the centre, and the
weight store at the east end near the weight port.

The lanes and the other units are placed freely, in the band between the two
macro rows. Regions that held each lane under its own SRAM pair made timing
worse, at -272.5 ps of setup slack against -89.8 ps without them, because the
lane and the broadcast stages crowd each other in a column 43 um wide
(*Lane regions under the basis SRAMs*, run r04). The figure shows the routed
base of release 1.2 (commit 897a775, as run r27 built it) by unit, as
``make pictures`` draws it from the final DEF.

.. figure:: layout_units.png
   :width: 800

   Cells of the routed base of release 1.2 in the colours of their units, with
   the SRAMs outlined.

Each lane keeps a thin strip of cells along the pin edge of its own SRAMs, and
the rest of the lane lies further south in the band. The table gives, for each
unit that has SRAMs, the centre of its SRAMs and of its cells, the distance
between the two, how far east of its SRAMs its cells lie, the standard
deviation of the cells' places in x and y, and the share of its cells that
lie within the east-west span of its own SRAMs. ``make layout-table`` writes it
from the final DEF of the same base.

.. include:: layout_figures.rst
   :start-after: .. Placement
   :end-before: .. Wires

The lanes' cells lie 71 to 140 um from the centres of their SRAMs. Lanes 0, 2
and 3 lie 18 to 84 um east of their SRAMs, and lane 1 lies 38 um west of its
SRAMs. From 10% (lane 2) to 70% (lane 3) of a lane's cells lie under its own
SRAMs. The capture unit spreads along the band, because its residual path ends
at the east pins. In release 1.1's base (run r23, *SRAM clock aim on the gated
base*) the lanes lay 87 to 101 um from their SRAMs, with 21% to all of their
cells under them, and in release 1.0's (run r20) 91 to 113 um, with 17% to
61%.

The second table gives the longest routed wire from an SRAM pin to the logic
cell or register at its other end, through the buffers and inverters between
them, for the read data, write data, and address and control pins. The last
column is the mean over all of the unit's SRAM pins except the clock.

.. include:: layout_figures.rst
   :start-after: .. Wires

The longest wires are 244 um of write data into a basis SRAM of lane 2 and
178 um of address into those of lane 0. They are the routing risk that
run r04 left open. The routed base of release 1.2 meets 869.565 ps with
14.8 ps of setup slack at the slow corner in the flow's report (run r26,
*Clock skew on the base with spares*), and +21.6 ps at sign-off (run r28,
*Release 1.2 figures*). Release
1.1's base had no router or DRC markers (run r23) and met 869.565 ps with
22.6 ps at sign-off (run r24, *Release 1.1 sign-off*).

Capture pins lie on the west edge, and residual and weight pins on the east
edge, all in the band between the two macro rows. APB, clock, reset and scan
pins lie on the south edge near the centre.

SRAM pins are on M4 along one long edge, so wiring from the pins runs over the
SRAMs on M5 to M7. The SRAM inputs need 50 ps of hold plus 8 ps of uncertainty
at the fast corner, against 28 to 35 ps of flop clock-to-output. Each SRAM is
therefore clocked 25 to 40 ps early, through its own clock gate fed from a tree
branch above its lane's register leaves (see *Power grid and clock tree*). This helps both hold at its inputs and its read path, while the
write path keeps over 500 ps of slack. These figures rest on the SRAMs' single
typical-only view and are estimates.

Spare cells and revision ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base carries spare cells, so that a later revision can change the logic on
the metal layers alone. A spare group holds 13 LVT cells side by side in one
row: two INVx2, a BUFx4, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an
XOR2x1, a DFFHQNx1, a TIEHIx1 and a TIELOx1. A group is 5.238 um wide and
takes 1.414 um².

The groups stand on a grid of 25 um (``SPARE_PITCH_UM``) with 15 by 8 points,
centred on the core. Each group is placed at the free place in the rows nearest
to its point, clear of taps, SRAMs and hard blockages. A soft blockage may hold
a group, because the placer still puts registers under the east margin of the
basis row. A point with no free row within half a pitch gets no group, which is
the case for the 42 points inside the SRAMs and their halos. The base therefore
holds 78 groups with 1,014 cells (run r25, *Sign-off probe of the base with
spares*), which take about 110 um², against the estimate of about 80 groups and
1,000 cells. The outline is sized before the spares are placed and does not
count them. Every register lies within 17.6 um of a complete group in the
floorplan check of the release 1.2 base, against the limit of 20 um
(``SPARE_REACH_UM``).

The groups are placed fixed at the end of the tap cell step, after the SRAMs
and the scan swap and before global placement. The scan swap therefore never
sees a spare flop, and the placer works around the groups. Every input is tied
to one of the group's own tie nets. The inputs of the NAND2 and AOI22 cells
are on the high tie's net ``spare_CC_RR_high``, and every other input, the
flop's clock and data included, is on the low tie's net ``spare_CC_RR_low``.
The outputs are left open. *CC* and *RR* are the column and row of the grid
point, and each cell is named after its group and its role, for example
``spare_06_00_nand0`` or ``spare_06_00_dff``. The cells and the tie nets are
``dont_touch``, so that no repair or sweep of the flow changes them.

The four tie pairs of ``METAL_REVISION`` are placed fixed after global
placement, each beside its load, an inverter of the ``ID`` read multiplexer.
The low tie drives the bit, and the high tie abuts its east side, so that a
metal revision moves the bit's net by one cell. In the release 1.2 base the
pairs stand at about x 181 to 184 um and y 67.5 to 68.6 um. The ties are set
``dont_touch`` before the floorplan's tie repair, which would replace each low
tie by a new one at its load, and before dead logic removal, which would
delete the open high ties. The scan stitch's sweep of unloaded ties and the
scan order's sweep of unloaded buffers skip the spares and the revision ties by
name. The floorplan check confirms complete groups on their grid points, the
reach of every register and the four abutting pairs.

Power grid and clock tree
-------------------------

Signal routing uses M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps
over the whole core including the SRAMs (joined to their M4 stripes), and M8
and M9 straps that are the block's supply pins. Static IR drop is at most 3% on
each of VDD and VSS, counting 3.5 mW for each 256x128 and 2.0 mW for each
256x64, which is 70 mW of SRAM power in all.

The ``clk`` tree is one tree from the south centre, with a non-default rule on
the trunk and a skew target of about 30 ps at the slow corner. The tree builder
is given a bound of 60 ps, because it holds about 48 ps of its bound back for
legalization and routing. With a bound of 30 ps it built a tree one level
deeper, with 2,396 buffers, 20 ps more insertion delay and 50 ps between the
sequencer state and the gated shift counts of the scalar unit (run r22,
*SRAM clock gates on the base*). A bound of 45 ps gives the same tree as
60 ps (run r26, *Clock skew on the base with spares*). The ``apb_pclk`` tree
is small and local to the register file.

Release 1.1 missed the skew target. The sign-off's clock skew was 37.9 ps in
the base (run r24, *Release 1.1 sign-off*), against 26.0 ps in release 1.0,
while skew at the port registers stayed at 13.6 ps. Run r26 found the cause on
the base of release 1.2. The builder reports 25.2 ps of skew among the
register clock pins, but the SRAM taps that are hung on its branches afterwards
load those branches and spread the register arrivals over 40.3 ps at the slow
corner. No bound of the builder can remove a spread that arises after it has
finished. The flow therefore evens out the register leaves of the tree after
the SRAM aim and before the repair. At the tree stage this brings the register
skew at the slow corner from 40.3 to 29.7 ps, and on the routed base the
flow's setup slack at 869.565 ps rises from +2.2 to +14.8 ps (run r26). The
sign-off's clock skew of release 1.2 is 29.8 ps in the base and 30.0 ps in the
metal revision (run r28, *Release 1.2 figures*), on target. The evening has a
cost. The SRAM aim sets its taps before the tree is evened, and the evening
clocks the registers later, so the SRAM leads at the fast corner grew to 28.9
to 49.8 ps, and four of the 23 SRAMs lie above the window of 25 to 40 ps
(run r28). Hold at the SRAM inputs is met in every revision.

Every SRAM is clocked through a clock gate of its own in its wrapper
(``dpd_sram_256x64``, ``dpd_sram_256x128``), enabled by the SRAM's chip-enable
register, so the macro sees exactly the edges at which it is accessed. A read is
captured one edge later under a pending flag, as before. The SRAM inputs need
58 ps of hold at the fast corner against about 30 ps of flop clock-to-output,
so each SRAM is clocked 25 to 40 ps ahead of its own unit's registers. The
gate's clock pin is therefore taken off ``clk`` before the tree is built. After
the tree, a tap buffer on a tree branch drives the gate, which stands beside
the SRAM with a BUFx8 that drives the SRAM's 25 fF clock pin. The branch is
chosen for an aim of 31.5 ps ahead at the fast corner, within 28 to 35 ps, over
up to six measured passes, and the best branch that a pass measured is kept.
Because tree levels lie about 25 ps apart, a BUFx2 delay stage beside the gate
may follow the tap, and a tap over 60 um from its SRAM always has it, so that
the gate's clock pin never hangs on the long wire. An SRAM that is still
outside that window gets the tap size, and the threshold of its feed (tap,
stage, gate and pin buffer in LVT or all in SLVT), that bring it nearest the
aim. Routing moves the leads by up to 5 ps either way. On the routed base of
release 1.1 the SRAMs lead their units' registers by 25.6 to 36.6 ps at the
fast corner, their clock pins see 31.9 to 38.3 ps of slew at the slow corner
against 33.3 ps on average and 40.6 ps at worst at the register pins, and the
gates' clock pins 13.5 to 22.3 ps (run r23, *SRAM clock aim on the gated
base*). The leads and slews on the routed base of release 1.2, after the
evening of the tree, were not measured in runs r26 and r27.

Power
-----

The power goal is at most 120 mW of workload power for each revision at the
typical corner. The sign-off runs the bench's workload on the final netlist at
the signed-off period and computes the Liberty power of every instance with the
extracted parasitics. The specification then adds a fixed share of 3.5 mW for
each 256x128 SRAM and 2.0 mW for each 256x64, which is 70 mW for the 23 SRAMs.
In run r21 (*Release 1.0 sign-off*) the workload took 178.8 mW in the base at
1.15 GHz and 183.4 mW in the ECO revision at 1.2 GHz, about 60 mW over the goal.
Release 1.1 gates the clock of every SRAM, and in run r24 (*Release 1.1
sign-off*) the workload took 110.7 mW in the base and 112.4 mW in the ECO
revision, 9.3 and 7.6 mW under the goal. Release 1.2 keeps these figures. In
run r28 (*Release 1.2 figures*) the base took 110.7 mW, and the ECO and metal
revisions 112.4 mW each. The spare cells draw only their leakage, since every
input is tied, and the tree evening moved the clock tree's power by less than
0.1 mW.

The breakdown puts every instance into exactly one class:

=========================  ====================================================
Class                      Contents
=========================  ====================================================
SRAM clock pins            Internal power on the SRAM ``clk`` pins, which is
                           the pin's toggles in the workload times the view's
                           1.345 pJ for each rising and each falling edge
SRAM access                The rest of the SRAMs' internal power, and their
                           switching power
SRAM leakage               Leakage of the SRAMs
Fixed SRAM share           The specification's share of each SRAM
Registers                  Flops, all of them scan flops
Clock gates                The kit's ICG cells, the SRAM gates among them
Clock tree                 Buffers and inverters whose outputs reach clock
                           pins, the SRAM clock taps, delay stages and buffers
                           among them
Combinational              Every other cell with signal pins, the test clock
                           mux among them
Taps, fillers, decaps      Cells without signal pins, listed at 0 mW
=========================  ====================================================

``make power-breakdown`` reads the sign-off's power of each instance, the
workload's activity, the SRAM views and the final netlist of one revision. It
stops unless its classes add up to the sign-off's power within 0.05 mW, and on
any line that it cannot read. ``make power-table`` writes the tables of this
section from the breakdowns of both revisions in runs r21 (release 1.0, before
the SRAM gates) and r24 (release 1.1, after), and a second set of tables from
the three revisions of release 2.2 in runs r58 (base and ECO revision) and
r60 (metal revision); release 1.2's are in run r28 (base 110.7 mW, ECO and
metal revisions 112.4 mW). For a later run you break down
each revision with its run name and sign-off folder, and add the breakdowns to
the table's list.

.. include:: power_table.rst
   :start-after: .. Classes
   :end-before: .. Units

.. include:: power_table_release.rst
   :start-after: .. Classes
   :end-before: .. Units

In release 1.0 the SRAM clock pins took 71.1 mW of the base, 65% of its
108.8 mW of Liberty power. Every SRAM clock pin toggled on every core clock
edge, and the SRAM views charge the clock-pin energy whether or not ``ce_in``
is asserted. The chip enables are asserted in 6.0% of the cycles in the lane
stores, and in 0.2% to 6.9% in the other stores, so nearly 95% of that power
was spent on edges that accessed nothing. With a gate in front of each SRAM,
the clock pins take 3.9 mW in the base and 4.1 mW in the ECO revision, the
figure that the duties predicted. Reads, writes and leakage take about 3.2 mW
of the SRAMs' power, and the fixed share does not depend on the design. The
fixed share is now 63% of the base's workload power.

.. include:: power_table.rst
   :start-after: .. SRAMs
   :end-before: .. Registers

The logic takes 33.6 mW of the base in release 1.1, against 34.2 mW. Each
lane takes 6.0 to 6.5 mW, and its four SRAMs another 1.3 mW with 14.0 mW of
fixed share. In the unit table the SRAM column holds the SRAMs' Liberty power,
and the logic column holds the unit's registers, clock gates and other cells.

.. include:: power_table.rst
   :start-after: .. Units
   :end-before: .. SRAMs

The registers take 12.1 mW, 10.7 mW of it internal power, which is mostly
drawn at their clock pins. A register counts as gated when its clock pin is
fed from an ICG cell, directly or through tree buffers. The clocked share is
the mean toggle rate at the unit's register clock pins against that of
``clk``. 97% of the registers are gated, but their gates are open for much of
the workload. The lanes' registers see 32.3% of the core clock edges, and the
gated broadcast pipeline sees 96.6%. Three quarters of the sequencer's
registers are not gated, but they are clocked on 99% of the edges and take
0.35 mW. Synthesis gates every enable shared by 16 bits or more, and smaller
groups cost about 60 ps at 833.333 ps (run r07). No unit in the table has
registers that are both ungated and idle through most of the workload with
more than 0.35 mW at stake: the register file (14% gated, clocked on 7% of
the edges) takes 0.02 mW, and the top level 0.003 mW. Release 1.1 therefore
extends no register gating. The register file is clocked by ``apb_pclk``,
and its clocked share is also taken against ``clk``.

.. include:: power_table.rst
   :start-after: .. Registers
   :end-before: .. Clock tree

The clock tree takes 5.3 mW in 1,671 buffers in release 1.1, against 6.1 mW
in 1,822 buffers. The tree builder's skew bound of 60 ps gave it 151 fewer
buffers (run r22, *SRAM clock gates on the base*). About 3.2 uW a buffer is
spent on average, 2.9 uW behind the clock gates and 6.7 uW on the trunk, whose
buffers switch on every edge and drive the longest wires. The SRAM taps and
delay stages now sit on the trunk's branches and count with it; the 23 pin
buffers behind the SRAM gates take 0.02 mW, against 0.55 mW for the 46
ungated SRAM feeds of release 1.0. Since the tree is 5% of the workload power
and its buffer count already fell, it is left as built.

.. include:: power_table.rst
   :start-after: .. Clock tree

The ECO revision runs the same workload with a clock that is 4.3% faster, and
its dynamic power grows by about that ratio, 1.7 mW in release 1.1. The cells
that the ECO round adds and its SLVT swaps add little beyond the ratio.

Timing plan and ECO
-------------------

Logic depth is designed for 833 ps from the first RTL. The base flow repairs with
a setup margin of about 20 ps over its 869.565 ps constraints, mostly in LVT,
with SLVT kept under 20% of cells in the base. At RTL freeze and on the routed
base, the instances on paths that fail at 833.333 ps are counted. The count must
stay well under the ECO's budget of 5% of instances (about 5,770 of the 115,345
instances of run r20), because every path that just meets 869.565 ps becomes
ECO work.

The ECO then finds the rest on the routed database by swapping LVT for SLVT
cells of the same footprint, capture registers included, and by sizing, with no
new pipeline stage. The base of release 1.2 misses 833.333 ps by 21.4 ps in the
flow's report, with 1,354 instances on failing paths (run r26). All ECO rounds
together touch at most 5% of instances and add at most 2% of cell area. The
netlist's function, the floorplan, the macros, the pins, the power grid and the
clock tree topology are frozen, while a leaf buffer of the tree may be sized.
*Almach-DPD timing ECO to 1.2 GHz* describes the round.

A metal revision changes the function of the 1.2 GHz revision on the routing
layers alone, from spare cells and revision ties. It adds, moves, resizes and
removes no cell, and its touched instances count toward the ECO limits
together with those of the timing round. *Almach-DPD metal revision*
describes the one of release 1.2.

Test
----

In ``shift`` mode ``test_mode`` is held at 1, and the test clock mux in
``dpd_clock_mux`` clocks the APB domain from ``clk``, so the eight chains of
about 2,000 flops each need no lockup latches. ``scan_en`` is left free in this
mode, with the port budget of 40% of the 10 ns test clock period that every port
has there. The mode therefore times both cycles of scan test at 100 MHz, at the
slow and the fast corner: the shift paths through the scan muxes, and the capture
cycle, in which the functional paths run between registers of one clock,
including the paths between the core and the APB registers. The scan-enable tree
into the scan muxes and into the test enables of the clock gates is timed in the
same mode. Every repair after the clock tree times this mode beside ``func``. The flow swaps flops for scan
flops after the floorplan and stitches the chains by location after global
placement. Clock gates are the kit's ICG cells behind ``dpd_clock_gate``, one per
lane, per unit, per wide register bank and per SRAM, with the test enable on
``scan_en``. During shift every SRAM is therefore clocked and writes wherever the
shifting chip-enable, write-enable and address registers point, so SRAM contents
are undefined after scan test (*Almach-DPD interface*, *Test*). The scan check
counts the 23 SRAM gates among the gates whose test enable must come from
``scan_en``.

The spare flops are plain flops with their clock and data tied low. They are
placed after the scan swap, stay off the chains, and are left out of the scan
check's count of flops, since they have no function until a metal revision
connects them.

Release 1.2
-----------

Release 1.2 makes the block ready for changes on the metal layers alone, and
tries this out with one such change. It adds the revision bits to the RTL and
the spare groups to the layout (see *RTL freeze* and *Floorplan*), evens out
the clock tree after the SRAM aim (see *Power grid and clock tree*), and
rebuilds the base at 1.15 GHz (configuration ``almach_dpd``) and the 1.2 GHz
revision (``almach_dpd_eco``). The metal revision (``almach_dpd_metal``) is
the layout of the 1.2 GHz revision with one change made from spares on the
routing layers. In it a write to a read-only register answers with
``apb_pslverr``, and ``METAL_REVISION`` reads 1 (*Almach-DPD interface*,
*Revisions*).

The release must meet these targets:

- SIGNOFF PASS of all three configurations,
- at most 120 mW of workload power in each of them,
- every limit of release 1.1, with the ECO limits counted over both rounds in
  the metal revision.

Eight-lane derivative
---------------------

The derivative ``almach_dpd8`` is the planned eight-lane configuration, built
as a hierarchy so that each level fits one sign-off run. One hardened lane
tile, ``almach_dpd8_lane``, stands eight times under a top level that holds
everything else. It refits a chain in about half the time of the four-lane
block (4,243 against 8,348 cycles an iteration) and accepts a capture pair
every 4 cycles. It is designed for 1.2 GHz (833.333 ps) from its first run,
with no ECO. The released ``almach_dpd``, ``almach_dpd_eco`` and
``almach_dpd_metal`` are unchanged, and their synthesized netlists are byte
for byte those of release 1.2 (run r30, *Eight-lane derivative RTL and the
released netlists*).

=============================  ==============================================
Item                           Name
=============================  ==============================================
Top level and configuration    ``almach_dpd8``, module ``almach_dpd8``
Tile level and configuration   ``almach_dpd8_lane``, module ``dpd_lane_tile``
Tile instances                 ``u_dpd.g_tiles.g_lane[L].u_lane``, L = 0 to 7
Clocks                         ``clk`` at 833.333 ps, ``apb_pclk`` at 10 ns
                               (top only)
Modes                          ``func``, ``shift`` at 100 MHz
=============================  ==============================================

Hierarchy
~~~~~~~~~

``almach_dpd8`` has the ports of ``almach_dpd`` and holds one instance of it,
``u_dpd``, at ``LANES`` = 8 with ``LANE_TILES`` set. With ``LANE_TILES`` set,
``almach_dpd`` places ``dpd_lane_tile`` in the generate block ``g_tiles`` in
place of ``dpd_lane``, and the four-lane loop runs zero times, so the names of
the released block do not change. Each tile takes its lane number from its
``lane_index`` port, which the top ties to L, and wraps ``dpd_lane`` built as
lane 0 at eight lanes. The tile subtracts 4 x ``lane_index`` from the
command's column, so the lane owns its columns 0 to 3 exactly when the block's
columns 4L to 4L + 3 are addressed. The subtraction wraps, which keeps every
other lane's columns outside 0 to 3. One GDS therefore serves all eight lanes.

Every tile input enters a register beside its pin, with at most a multiplexer
in front of it, and every output leaves a register. The lane's outputs, its
reset register and its basis word register already are built so, and the
basis word also reaches the operand registers through the lane's word, element
and operand multiplexers only. The command drives the lane's decode directly,
so the tile registers it at its pins. That register runs on the free clock,
because a clock gate would place the command's decode between the pins and the
gate's enable latch. ``clk``, ``scan_en`` and ``lane_index`` are exempt.
``scan_en`` drives the scan multiplexers and the clock gates' test enables
directly, because a registered enable would lag the top's by one edge.

The command register is one more broadcast stage. The sequencer therefore
issues each capture command one cycle earlier, so that it still reaches the
lanes with its basis word, and the row drain waits one cycle longer. The
residual latency stays at 19 cycles, since the tree's sums return at the same
edge as in the flat design, and an iteration takes 4,243 cycles against 4,238.
The capture interval is 4 cycles. ``ID`` reads 0xA1D50008.

Tile ports:

========================  ====  =====  ========================================
Port                      Dir   Width  Description
========================  ====  =====  ========================================
``clk``                   in    1      core clock
``rst``                   in    1      core reset from the top's synchronizer
``scan_en``               in    1      scan enable
``scan_in``               in    1      scan chain input
``scan_out``              out   1      scan chain output
``lane_index``            in    3      lane number, tied at the top
``cmd``                   in    110    packed lane command
``basis_in``              in    128    basis word from the previous lane
``basis_out``             out   128    basis word to the next lane
``sum_re``, ``sum_im``    out   48     row sums to the reduction
``sum_valid``             out   1      row sum valid
``sum_row``               out   1      row sum belongs to a row pass
``max_len``               out   6      longest element length
``max_valid``             out   1      length valid
========================  ====  =====  ========================================


Lane tile floorplan
~~~~~~~~~~~~~~~~~~~

The tile is 74.644 by 86.670 um. Its south edge is the spine edge, since
lanes 0 to 3 stand at R0 north of the spine. Its signals end at M5, so that
the top routes over it, and no wire of its own can cross an SRAM, which
obstructs M1 to M4 (finding 28). SRAM A therefore stands at the west edge at
R180 with its pins facing east, SRAM B at the east edge mirrored MX with its
pins facing west, and the logic between them, so that every SRAM pin faces
the logic. Both SRAMs stand above a clock strip of two rows and their halo,
with their control and clock pins at the south end, within 1.85 um of the
spine edge. The logic is 38.1 um wide, sized by the tile's floorplan script
for 65% from the synthesized cell area and the scan growth:

.. code-block:: text

   core_area: cells 1953.9 um2, scan growth 172.6 um2, SRAMs 16.72 x 84.00 um at both ends
   core_area: logic 38.124 x 85.860 um at 65.0% (target 65%)
   core_area: tile 74.644 x 86.670 um, utilization 76.3% with the SRAMs

All 479 pins stand on M5 on the spine edge of the logic, from x 18.46 to
56.17 um, on 479 of its 635 free tracks between the M5 straps. The order from
west to east is ``basis_in``, ``cmd``, ``lane_index``, ``rst``, ``scan_en``,
``scan_in``, ``clk``, ``scan_out``, the sums, the length and ``basis_out``,
so that one lane's ``basis_out`` lines up bit for bit with the next lane's
``basis_in``. The plan first put the pins on M3 and M5, but the south row
stands at R180, mirrored in x, where an M3 pin lands on the top's tracks only
if the tile's mirrored edge is at 0.018 um modulo 0.036 um and an M5 pin only
at 0.024 um modulo 0.048 um. No position meets both, so one vertical layer
serves.

The tile routes its signals on M2 to M5. Its grid has M5 straps every 2.7 um,
M6 every 5.4 um and M7 every 5.4 um, and its M7 straps are its supply pins,
which the top's M8 and M9 join. Its abstract obstructs M1 to M5 in full and
M6 and M7 only at its straps (12% of M6 and 29% of M7), so the top's wires
cross it on M6 and M7 between them. The base's pitches left 3.4% of drop in
the flow's own analysis against the tile's share of 1%. The congestion limit
of the tile is no global-route edge short of tracks and no layer above 55% of
its tracks: the first global route on four layers used 51.0% of M3 and 53.8%
of M4, with no edge short of tracks, and routed with no violation (run r38).
Spare groups stand on the 25 um grid, and one scan chain runs from
``scan_in`` to ``scan_out`` through all 2,368 flops. The chain ends on the
register near ``scan_out`` whose clock comes earliest, which drives the port's
buffer straight; a buffer that feeds both the old end's functional loads and
``scan_out`` stays with the old end (run r49, try 14, where moving it broke
the tile's equivalence).

The tile's tree clocks its two SRAMs from a tap on ``clk`` beside the clock
pin, since the tile's shallow tree has no root buffer near the SRAMs, and aims
them 28 ps ahead of the registers at the fast corner, within 25 to 31 ps,
since routing added 2 to 6 ps to the first leads of this floorplan. After
routing they lead by 32.7 and 32.3 ps (run r38), inside the window of 25 to
40 ps.

Release 2.0 kept 40% of the period inside the tile for every spine input and
output and gave the top 60%, but kept 15% inside for ``scan_out``, which
crosses the spine to one of the top's ``scan_out`` ports up to 350 um away
(finding 32). The chain therefore ends on the register near the pin whose
clock arrived first at the scan stitch, sized up and driving the pin's buffer
directly, both held against repair. ``lane_index`` is static.

Release 2.1 sets each group's share from what the routed tile needs
(finding 33). For each group, ``make tile-port-needs`` takes the worst setup
slack of the group's paths at SS on the sign-off's parasitics from the share
that the tile held, which leaves the delay inside the tile counted from the
mean clock arrival at its registers, with the 25 ps setup uncertainty. The
share kept inside is that delay plus a margin of 15 ps, rounded up to a whole
percent. The margin covers the gap between the router's extraction, on which
the tile's flow repairs every path to 20 ps, and the sign-off's, which was at
most 12.3 ps at the tile's ports (run r44): a port path that the flow leaves
at its repair margin then still meets its budget at sign-off. The measured
release 2.0 tile (run r47) gave:

==================  =====  ============  ===========  ============
Group               Dir.   Needed        Kept inside  Top's share
                           inside (SS)
==================  =====  ============  ===========  ============
``rst``             in     192.0 ps      25%          75%
``cmd``             in     212.0 ps      28%          72%
``basis_in``        in     292.5 ps      37%          63%
``basis_out``       out    284.6 ps      36%          64%
Row sums            out    231.1 ps      30%          70%
``max_len``,        out    201.7 ps      27%          73%
``max_valid``
``scan_out``        out    115.3 ps      16%          84%
``scan_in``,        in     445.5 ps      56%          44%
``scan_en``
==================  =====  ============  ===========  ============

The row sums' share inside falls from 333.3 to 250.0 ps, 83.3 ps more than
the 26.3 ps that the top on the early abstract missed by (run r41).
``scan_en`` is timed in the functional mode of the flow, which leaves it
free, through its tree into every scan multiplexer and clock gate. The test
clock's budgets of shift mode stay at 40% for every port. These budgets stand
in ``signoff/almach_dpd8_lane.budgets.toml``, which the sign-off holds the
tile's constraints to, in the tile's constraints, and in its early timing
model, which ``flow/tile/budget_model.py`` writes from that file, so the top
is promised no more than the tile is held to. The early model still counts
the 25 ps uncertainty inside the tile, which the top's constraints count
again on the same paths. On the tighter budgets synthesis gave the tile 3%
more cells and 2% more area, which at 65% would widen it by 0.648 um and move
the top's columns and pins; the tile keeps release 2.0's logic width of
38.124 um instead, 66.1% dense, and with it its outline and pins (run r49).
The tile's views are written from the routed tile:
LEF, GDS, and Liberty at SS, TT and FF, each corner in a session of its own
and with no driving cell on the clock port. An early abstract is written from
the floorplan, with a timing model from the budgets and the tile's insertion
delay, so that the top can be laid out while the tile routes. Its outline and
pins equal the final LEF's, which ``make tile-views`` checks.

Top level floorplan
~~~~~~~~~~~~~~~~~~~

The core is 400.95 by 200.34 um and the die 405.27 by 204.66 um (see *Size
and RTL freeze*). The tiles stand in two rows of four. Lanes 0 to 3 stand
north, west to east, at R0 with their spine edge south, and lanes 4 to 7
stand south, east to west, at R180 with their spine edge north. The spine
between the rows is 27.0 um. The basis chain runs in a U from the basis
generator at the west end, across the spine at the east end, and back, each
hop from one tile's ``basis_out`` to the next tile's ``basis_in``.

A centre column 52.37 um wide splits each row into two pairs of tiles. It
holds the vector store beside the scalar unit, the r pair stacked north of the
spine and the q pair south of it, with 35.7 um of rows beside them. The west
column, 22 um wide, holds the capture pair, stacked, beside the capture pins,
and the east column, 28 um wide, holds the weight store. The 5.3 and 11.3 um
beside the SRAMs in the end columns are blocked for the 14 um tap rule, and
each stacked pair stands 0.5 um apart, since abutting SRAMs left M4 spacing
faults at their end pins. Capture pins are on the west edge, residual and
weight pins on the east edge within the spine, ``clk`` and ``rst_n`` on the
south edge under the centre column beside the q pair, and the APB, its clock
and reset and the scan pins on the south edge under the east column.

The tiles obstruct M1 to M5 and their own M6 and M7 straps, so the top's
signals cross them on M6 and M7 (finding 29): the basis hops and the command
fan-out run over the band of each tile beside the spine, the long nets over
the tiles too, and the row sums and local wiring stay in the spine on M2 and
M4. The top's M5 to M7 straps stay in its own area, held off the tiles by
blockages while the grid is built, and its M8 and M9 straps cross the tiles
and join their M7 supply pins. The global-route target is the cut between
tile columns 0 and 1, 1 um inside lane 0's east edge, across the core:

====================  ==========  ==============  ============  =============
Layer                 Free span   Tracks          Derated       Demand (r39)
====================  ==========  ==============  ============  =============
M2 (spine only)       25.3 um     703             527           391 nets
M4 (spine only)       27.0 um     562             421           385 nets
M6 (over the tiles)   176.2 um    2,753           2,340         244 nets
Together                                          3,290         1,020 nets
====================  ==========  ==============  ============  =============

``make`` prints these figures at each global route of the top with
``scripts/dpd8_cut_tracks.tcl``; the plan's estimate was about 982 nets
against about 1,218 derated tracks in a spine alone.

Clock tree
~~~~~~~~~~

``clk`` enters under the centre column, so the tree reaches about 300 um from
its pin instead of 450 um from the south-east corner. The tree builder treats
each tile's ``clk`` pin as a sink that carries the tile's insertion delay from
its timing view, 175 ps at the slow corner, and is built from SLVT buffers,
with a skew bound of 25 ps, since it spends skew on timing up to its bound, and
its wires on M5 to M7, since on M4 the routed tree came out 100 ps later than
its estimate and its groups 53 ps apart (run r39). The trunk runs from the pin
north to the spine and east and west along it, and the clock gates that
synthesis gives one to each enable are copied for each patch of about 50 um of
registers and stand among them. After the tree the SRAMs' clock gates hang on
the tree 38 ps ahead of their unit's registers, the tree is evened, and it is
evened again on its first global route; global route then aims each SRAM
again, on the global routes, with a correction for routing measured SRAM by
SRAM, from release 2.1 on that release's own layout (run r49). Four groups of registers take their clock from a branch of their own:

- the core reset synchronizer's first stage, about 35 ps ahead of the mean at
  the fast corner, so that the reset wire meets both its functional bound and
  its hold in shift mode; both stages stand beside ``rst_n``. The functional
  bound counts from the mean and not from the first stage's own clock, so its
  lead costs the bound nothing. From release 2.2 its clock buffer may also
  feed from a leaf of the free tree: on the branches alone the nearest brought
  it 16.6 ps ahead after the tree and 18.7 ps once routed, and the flat timing
  of both levels read ``rst_n``'s shift hold at -3.2 ps at FF (runs r55, r56),
  since the tiles' registers lie 12 to 17 ps before the top's at FF and move
  the mean that the port's delay counts from. A leaf 21.5 um away brings it
  37.6 ps ahead after the tree, and the flow keeps 25 ps of shift hold on that
  path: the top's sign-off reads +30.0 ps there, the flat timing +10.4 ps
  hold at FF over all paths, and the functional bound +19.2 ps at SS (run
  r59),
- the sequencer's five state registers, its norm flag, its issue flag and
  its stream start, 30 ps ahead at the fast corner, since they start the
  deepest paths of the top, into the scalar unit's shift amounts; from
  release 2.1 they hang on a clock buffer of their own beside them, fed from
  the branch that brings them nearest the aim and held against the tree's
  evening, since on the nearest branch they came out at the registers' mean
  once routed (finding 36),
- the registers behind the capture inputs, ``wgt_ready`` and the scan inputs,
  within 10 ps of the registers' mean arrival, from which their ports' minimum
  delay counts (finding 30); each chain starts on a register of ``clk``, not
  on an APB register behind the test clock multiplexer. From release 2.1 a
  register keeps its move to another branch only if the move brings it
  nearer the mean at the fast corner, leaves it no further from the mean at
  the slow corner than before or than 10 ps, and leaves the branch's slew no
  higher than the tree's worst at a register before the moves; on release
  2.1's layout no capture register kept a move, and the hold repair pads
  their port paths instead (run r49, tries 8, 12 to 14),
- the tiles, whose ``clk`` pins the builder balances with their insertion
  delay.

The top's repairs buffer for the design's limits and timing alone: from
release 2.1 the router's cures of nets that switching neighbours may throw,
which buffered 15,275 nets into or over the tiles and SRAMs that broke no
limit, are off (finding 34, run r48). The flow repairs hold on every input
port path but the resets' to 25 ps in
both modes, with the ports' minimum delay set to -25 ps in its constraints
alone; from release 2.2 ``rst_n``'s path into the synchronizer keeps 25 ps in
shift mode too (10 ps before). The routed tree's register latency at SS is 342 ps on the mean, and
its register skew 32.1 ps over all registers but the six clocked early on
purpose, 17.3 ps from the 1st to the 99th percentile (run r39, try 10); the
tiles' registers lie 1.2 ps later than the top's on the mean at SS and 4.5 ps
earlier at FF in the flat timing (run r40). The hold buffers number 2,530,
against 2,150 in run r34 before the tree changed. On release 2.1's layout the
skew is 28.2 ps at SS without the nine registers clocked early on purpose,
20.3 ps from the 1st to the 99th percentile, with 3,796 hold buffers (run
r49, try 14). The routed setup repair keeps 30 ps of setup by the router's
own extraction, since the sign-off read try 11's worst path 8.5 ps worse.

Eight scan chains run through the derivative. Chain K enters at
``scan_in[K]``, passes one eighth of the top's flops (856 or 857), stitched by
location, then enters tile K at its ``scan_in`` and leaves at its ``scan_out``
to ``scan_out[K]``. Every chain has 3,224 or 3,225 flops. Spare groups stand
in the top's own area and in every tile on the 25 um grid, and the revision
ties stay in the top's register file.

Size and RTL freeze
~~~~~~~~~~~~~~~~~~~

The RTL of the derivative was frozen at commit f4598e1, and release 2.2
changes its top at commit e8d1c71 for the two faults that RTL freeze
describes; the lane tile is unchanged. Its first full pass
(runs r31 to r33) met the tile's timing at the first placement and the top's
after routing, and the bench's figures at eight lanes, so it asked for no RTL
change. A later change needs a reason from a report, a review or a failing
test.

The eight tiles have 13,069 synthesized cells each, and the top 33,731 with
its SRAMs, 138,283 in both levels. The unit size table above counts 141,978
cells for a flat synthesis of the eight-lane RTL of release 2.2, and the first
trial synthesis gave 139,180 on the RTL before the changes of closure and of
releases 1.1 and 1.2. The hierarchy keeps registers and clock gates apart by
level, and the top is synthesized at high effort, so its count differs again.

The die for 62% utilization counted flat is derived from the cell areas that
each level's floorplan script prints, with the scan growth, and the SRAMs:

==========================  ==================  ==================  ==================
Area                        One tile            Eight tiles         Top
==========================  ==================  ==================  ==================
Cells                       1,953.9 um²         15,631.2 um²        4,928.3 um²
Scan growth                 172.6 um²           1,380.8 um²         499.3 um²
SRAMs                       2,809.0 um²         22,471.7 um²        4,915.7 um²
Total                       4,935.5 um²         39,483.7 um²        10,343.3 um²
==========================  ==================  ==================  ==================

Together they take 49,827 um². Utilization is counted as for the released
block: these areas over the *core*, where the base's snapped core read 61.9%,
and the die is the core with the base's core margin of 2.16 um on every side.
At 62% the core holds 80,366 um², about 401 by 200.5 um at 2:1. Rounded up
to the grid it would be 400.95 by 200.88 um and the die 83,161 um², over the
limit of 83,100 um², so the floorplan rounds the core down: 400.95 by 200.34
um, 7,425 sites of 0.054 um by 371 pairs of 0.54 um rows, and a die of 405.27
by 204.66 um, 82,943 um², 1.98:1, where the same areas fill 62.03% of the core
(finding 31). The top's floorplan step prints both figures from its own
synthesis, 62.06% and 82,942.6 um² (run r39). The first pass, whose top
routed no signal over a tile, needed a die of 414.342 by 226.260 um and an
earlier version of this section gave the die, not the core, 62%; both are
superseded.

Power, drop and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop is shared out between the levels, since their drops add: at
most 1% in the tile from its M7 supply pins, and at most 2% in the top to the
tiles' pins. The sign-off reads 0.19% in the tile (run r58) and 1.04% in the
top (run r59), 1.23% together against 3%, which ``make dpd8-ir-sum`` checks
(release 2.0: 0.18% and 0.90%, run r43). The tile's power at the top is its
own run's, 15.4 mW with its two SRAMs at 3.5 mW each, and the whole
derivative draws 151.3 mW on the workload (run r59). Power has no bound at
the derivative.

``almach_dpd8_lane`` signs off first, with its own port budgets, and
``almach_dpd8`` lists the tile as a hardened block with its LEF, GDS and
Liberty at SS, TT and FF from the routed tile. The sign-off times the top by
the tile's Liberty and the tile by its budgets, so the project's flat timing
(``make dpd8-flat-timing``) reads both levels' final netlists and parasitics,
links the top and reports setup and hold at SS and FF in both modes, with the
tiles' register latency against the top's. ``make signoff`` fails on any
negative flat slack. The targets are those of the four-lane block at 833.333
ps, with the port budgets as the same fractions of the period, exactly 8 lanes
in the bench, and the latency, capture interval and iteration at 8 lanes.
