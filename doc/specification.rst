Solvang-RSE specification
=========================

Solvang-RSE computes the real-space part of the Ewald sum for one subdomain
of up to 2,048 atoms. Twelve identical pair tiles do the arithmetic. The top
holds eight atom banks and eight force banks, the cell-list sequencer, the
networks between banks and tiles, and the AXI4-Lite register block. The block
is an ASAP7 hard macro closed at 709 ps at SS, 0.63 V, 100 C, with hold also
closed at FF. What is seen at the ports and in the registers is given in the
Solvang-RSE interface description, which this document does not repeat.

Overview
--------

You load atom records into the atom banks, sorted by cell. At start the
sequencer forms each cell's first slot from the cell counts and gives each
tile home batches of up to 16 atoms. For each batch it streams every atom
that the batch must meet: the batch's own atoms, later atoms of the same cell
and the atoms of the 13 forward neighbor cells of the half shell. A tile
takes one candidate pair every other cycle and applies the pair force to both
atoms. Home forces collect in the tile's register file, and each neighbor
atom's share collects in a small accumulator. Both return to the force banks,
which add them into 40-bit sums. When every force has been added, the unload
stream sends one force record per atom.

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Hardened as
   * - Tile
     - ``rse_tile``
     - ``TILES`` = 12
     - partition, with its own LEF and a Liberty model per corner
   * - Top
     - ``rse_top``
     - 1
     - the delivered macro, with the tiles as macros

``TILES`` is set in ``rse_pkg``. The sequencer, the networks and the scan
ports follow any even count from 6 to 16. Throughput is half a candidate pair
per tile and cycle, so 12 tiles give the peak of 6 pairs per cycle, of which
the sustained target of 5.4 is 90%. Only the 12-tile block has a throughput
target.

The count is the value from 12 to 16 that brings the block nearest the
requirements' 337,000 cells, and it never goes below 12. The first synthesis
puts 12 tiles and the top at about 863,000 cells, above that estimate at
every allowed count, so ``TILES`` stays 12 (DR-11). The growth goes into the
tile's area and the outline, not into fewer units.

.. list-table:: Cell counts
   :header-rows: 1

   * - Source
     - Tile
     - Top, own logic
     - Block
   * - Requirements estimate
     - 26,000
     - 25,000
     - 337,000
   * - Plan review estimate (DR-11)
     - 35,000 to 45,000
     - about 30,000
     - 450,000 to 570,000
   * - First synthesis
     - 67,807
     - 49,357
     - about 863,000 with 12 tiles
   * - Trial synthesis with the register stages (top-place-2)
     - \-
     - 61,585
     - \-
   * - Routed tile, with scan, repair and hold buffers (tile-route-1)
     - 78,317
     - \-
     - \-
   * - Trial synthesis of release 1.1, before scan
     - 55,211
     - \-
     - \-

The review estimate counts the products of one pair, 2,928 register-file
flops, about 2,700 flops of pairs in flight and the return FIFO. It assumed
that each multiplier serves both cycles of a pair. Release 1.0 gives each of
the 42 multiplies of a pair a multiplier of its own, and 5,335 of its
pipeline flops sit in delay lines (see `Pipeline`_), which is most of the
difference. Release 1.1 shares 12 of those multipliers and halves the delay
lines (see `Pair pipeline, release 1.1`_).

The first synthesis is a trial synthesis of ``rse_tile`` and of ``rse_top``
with the tile as a black box, at SS and 709 ps, with LVT and SLVT cells,
registers kept and plain flops before scan insertion. Scan insertion and
timing repair add to these figures. The top's trial synthesis after the
register stages of `Register stages`_ counts 61,585 cells and 16,865 flops
in its own logic. The routed tile is described under `Tile as routed`_.

.. list-table:: First synthesis, SS, 709 ps, before scan
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``rse_tile``
     - 67,807
     - 16,310
     - 10,310
   * - ``rse_pair_pipe``
     - 53,287
     - 9,076
     - 7,339
   * - ``rse_home_rf``
     - 5,558
     - 3,012
     - 1,210.8
   * - ``rse_return_fifo``
     - 4,381
     - \-
     - \-
   * - ``rse_top``, own logic and SRAMs
     - 49,357
     - 14,752
     - 30,085, of which the 16 SRAMs take 22,015
   * - ``rse_interconnect``
     - 25,383
     - 8,439
     - \-
   * - ``rse_force_bank``, eight together
     - 15,112
     - \-
     - \-
   * - ``rse_axi_regs``
     - 5,731
     - \-
     - \-
   * - ``rse_core_ctrl``
     - 3,066
     - \-
     - \-
   * - ``rse_unload``
     - 1,153
     - \-
     - \-
   * - ``rse_load``
     - 725
     - \-
     - \-

SLVT cells are 10.6% of the tile's cells after the first synthesis, against
the cap of 32%. Timing repair raises that to 30.0% in the routed tile.

Data formats
------------

Every value is an integer with an implicit count of fraction bits. In the
tables below ``uN`` is an unsigned value of N bits, ``sN`` a two's complement
value of N bits, and ``Fk`` means k fraction bits. Lengths are in box edges
``L``, charges in elementary charges ``e``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit of one LSB
     - Notes
   * - Coordinate
     - u24 F24
     - 2^-24 L
     - box fraction, the box is periodic
   * - Charge
     - s16 F12
     - 2^-12 e
     - ``|q|`` up to 8
   * - Displacement
     - s24 F24
     - 2^-24 L
     - 24-bit wrapped difference, which is the minimum image
   * - ``r^2``
     - u48 F48
     - 2^-48 L^2
     - exact sum of three squares
   * - Pair force component
     - s16
     - 32 e^2 / L^2
     - at most 18,766 in magnitude
   * - Tile partial force
     - s24 per axis
     - as the pair force
     - wrapping, kept inside its range by `Pair-force bound`_
   * - Tile return
     - slot u11, three s24
     - as the pair force
     - ``force_`` port of the tile
   * - Force sum
     - s40 per axis
     - as the pair force
     - force bank word and force record

The atom record and the force record are laid out in the interface
description, sections Atom stream and Force stream. The atom bank word is the
atom record as loaded. The force bank word is the force record.

The pair force is ``F = qi qj (erfc(a r) / r + K exp(-a^2 r^2)) d / r^2``
in units of ``e^2 / L^2``, with ``a`` from ALPHA and ``K`` from EWALD_K. The
last shift of the force scale unit divides it by 32. That binary point lets
447 of the largest pair forces fit in the 24-bit partial (see
`Pair-force bound`_).

Arithmetic
----------

The model ``model/rse_arith.py`` is the bit-exact definition of the pair
force, and the tables below follow it step for step. The rules are these:
every product keeps its full width into the sum that it feeds, each step
rounds at most once, and accumulators wrap in two's complement.

Rounding is always round to nearest, ties to even (rne). ``rne(v, k)`` takes
``v / 2^k`` on a signed value. In hardware, take the floor of the shift, then
add one when the dropped bits exceed half an LSB, or equal half and the kept
LSB is 1. A shift written ``>> k`` below is ``rne(., k)``. Steps marked exact
are additions or subtractions that lose no bit.

A step that adds a constant to a product, or subtracts a product from it,
rounds the exact result once. The constant is shifted to the product's
fraction bits, so ``y0 = C0 - m u`` with ``>> 17`` is
``rne((C0 << 17) - m u, 17)``. In hardware the step forms the constant plus or
minus the floor of the shifted product, then rounds as for the product alone,
except that a tie reads the LSB of that result and not of the floor.

Distance
~~~~~~~~

====  ===============================  ===============  =============  ========
Step  Operation                        Operands         Rounding       Result
====  ===============================  ===============  =============  ========
1     ``d = h - n``, per axis          u24 F24          exact, wraps   s24 F24
2     ``d^2``, per axis                s24 F24          exact          u47 F48
3     ``r2 = dx^2 + dy^2 + dz^2``      3 x u47 F48      exact          u48 F48
4     ``inside = r2[47:16] < CUTOFF``  u32, u32         \-             1 bit
5     ``r2c = max(r2, R2_MIN)``        u48 F48          exact          u48 F48
====  ===============================  ===============  =============  ========

``h`` is the home atom and ``n`` the neighbor atom. ``CUTOFF`` is the run's
copy of CUTOFF_SQ. ``R2_MIN`` is 2^36, so ``r`` is clamped to at least
2^-6 L. The clamp keeps every later step in range and bounds the pair force
(see `Pair-force bound`_). The cutoff test uses the unclamped ``r2``.

Normalize
~~~~~~~~~

====  ====================================  =========  ======================  ==============
Step  Operation                             Operands   Rounding                Result
====  ====================================  =========  ======================  ==============
1     ``e = (bit length of r2c - 1) / 2``   u48        floor                   18 to 23
2     ``m = r2c / 2^(2e - 16)``             u48        >> (2e - 16), 20 to 30  u19 F16
====  ====================================  =========  ======================  ==============

After this step ``r2c = m 4^e``, with ``m`` read as a real number from 1 to
4 (rounding can give 4 exactly), so ``r = sqrt(m) 2^(e - 24) L``. Step 1 is
a leading-one detector and step 2 a shifter of six positions in steps of
two.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The unit forms ``y = 1 / sqrt(m)`` in ``[0.5, 1]`` from the quadratic seed
``y0 = C0 - m (C1 - C2 m)`` and two Newton steps
``y <- y (3 - m y^2) / 2``.

====  ==================  ===================================  ========  ========
Step  Operation           Operands                             Rounding  Result
====  ==================  ===================================  ========  ========
1     ``u = C1 - C2 m``   u17 F18, u14 F18 x u19 F16           >> 16     u17 F18
2     ``y0 = C0 - m u``   u18 F17, u19 F16 x u17 F18           >> 17     u17 F17
3     ``v = y^2``         u18 F17 x u18 F17                    >> 17     u17 F17
4     ``z = 3 - m v``     3 is 393,216 F17, u19 F16 x u17 F17  >> 16     u19 F17
5     ``y = y z / 2``     u18 F17 x u19 F17                    >> 18     u18 F17
====  ==================  ===================================  ========  ========

Steps 3 to 5 run twice. The result lies from 2^16 to 2^17 (0.5 to 1.0), and
the model checks it.

Scaled distance
~~~~~~~~~~~~~~~

====  ============================  ==================  ======================  ========
Step  Operation                     Operands            Rounding                Result
====  ============================  ==================  ======================  ========
1     ``s = m y``, which is sqrt m  u19 F16 x u18 F17   >> 17                   u18 F16
2     ``x = ALPHA s``               u16 F11 x u18 F16   >> (36 - e), 13 to 18   u20 F15
3     ``x = min(x, X_MAX)``         u20 F15             saturates               u18 F15
====  ============================  ==================  ======================  ========

``x`` is ``a r`` and ``X_MAX`` is 2^18 - 1, just below 8. Saturation changes
no force, because the exponential below is already zero from ``x`` = 3.63
(118,916 F15) upward.

Divide
~~~~~~

The unit forms ``t = 1 / (1 + p x)`` from the cubic seed
``t0 = D0 - d (D1 - d (D2 - d D3))`` and two Newton steps
``t <- t (2 - d t)``.

====  ===================  ===================================  ========  ==================
Step  Operation            Operands                             Rounding  Result
====  ===================  ===================================  ========  ==================
1     ``d = 1 + P x``      1 is 65,536 F16, u17 F18 x u18 F15   >> 17     u18 F16, 1 to 3.62
2     ``h2 = D2 - d D3``   u17 F18, u18 F16 x u14 F18           >> 16     u17 F18
3     ``h1 = D1 - d h2``   u18 F17, u18 F16 x u17 F18           >> 17     u18 F17
4     ``t0 = D0 - d h1``   u19 F17, u18 F16 x u18 F17           >> 16     u17 F17
5     ``r = 2 - d t``      2 is 262,144 F17, u18 F16 x u18 F17  >> 16     u18 F17
6     ``t = t r``          u18 F17 x u18 F17                    >> 17     u18 F17
====  ===================  ===================================  ========  ==================

Steps 5 and 6 run twice. The result lies from 0.276 to 1.0, and the model
checks it.

Exponential
~~~~~~~~~~~

The unit forms ``E = exp(-x^2)`` as ``2^-(x^2 log2 e)``. The integer part
``n`` of the exponent becomes a right shift and the fraction ``f`` goes
through the quartic ``c0 + f (c1 + f (c2 + f (c3 + f c4)))`` for ``2^-f`` on
``[0, 1)``.

====  ===========================  ========================  ================  ================
Step  Operation                    Operands                  Rounding          Result
====  ===========================  ========================  ================  ================
1     ``g = x LOG2_E``             u18 F15 x u18 F17         >> 17             u19 F15
2     ``z = x g``                  u18 F15 x u19 F15         >> 14             u23 F16
3     ``n = z[22:16]``,            u23 F16                   split             u7, u16 F16
      ``f = z[15:0]``
4     ``h = c4``                   s12 F18                   \-                s12 F18
5     ``h = ci + f h``,            ci, u16 F16 x s19 F18     >> 16             s19 F18
      i = 3, 2, 1, 0
6     ``E = h / 2^n``              u19 F18                   >> n, 0 to 92     u19 F18, 0 to 1
====  ===========================  ========================  ================  ================

``n`` is at most 92. ``E`` is zero whenever ``n`` is 19 or more, so the
shifter of step 6 can stop at 19 and give zero beyond it.

erfc polynomial
~~~~~~~~~~~~~~~

The unit forms ``tp = t P(t)`` with ``P(t) = A1 + t (A2 + t (A3 + t (A4 +
t A5)))``, the rational form 7.1.26 of the Handbook of Mathematical Functions
(Abramowitz and Stegun), so that
``erfc(x) = tp E``.

====  ===========================  ========================  ========  ================
Step  Operation                    Operands                  Rounding  Result
====  ===========================  ========================  ========  ================
1     ``h = A5``                   s19 F17                   \-        s19 F17
2     ``h = Ai + t h``,            Ai, u18 F17 x s19 F17     >> 17     s19 F17
      i = 4, 3, 2, 1
3     ``tp = t h``                 u18 F17 x s19 F17         >> 16     u19 F18, 0 to 1
====  ===========================  ========================  ========  ================

Force scale
~~~~~~~~~~~

====  ==========================================  ==========================  ================  ===================
Step  Operation                                   Operands                    Rounding          Result
====  ==========================================  ==========================  ================  ===================
1     ``yy = y^2``, which is 1/m                  u18 F17 x u18 F17           >> 17             u18 F17
2     ``he = E yy``                               u19 F18 x u18 F17           >> 17             u19 F18
3     ``b = (tp y + EWALD_K 2^(e + 1)) / 2^e``    u19 F18 x u18 F17, u16 F10  >> e, 18 to 23    u18 F11
4     ``g2 = b he``                               u18 F11 x u19 F18           >> 15             u22 F14
5     ``qq = qi qj``                              s16 F12 x s16 F12           exact             s32 F24
6     ``w = qq g2``                               s32 F24 x u22 F14           >> 28             s24 F10
7     ``Fk = w dk``, per axis                     s24 F10 x s24 F24           >> (2e - 9),      s16
                                                                              27 to 37
8     ``F = 0`` when not live                     \-                          \-                s16
====  ==========================================  ==========================  ================  ===================

In step 3 the product ``tp y`` (F35, at most 36 bits) and the shifted
``EWALD_K`` (at most 40 bits) are added at full width and rounded once. The
RTL rounds ``tp y`` by ``e`` first and then adds ``2 EWALD_K``, which gives
the same ``b`` because ``EWALD_K 2^(e + 1)`` is an even multiple of the
rounding step. ``b``
is ``erfc(a r) / (E r) + K`` in F11 per box edge, so ``b E`` is the bracket of
the force law. ``w`` then holds ``qi qj b E / m``, and step 7 applies
``d / r^2 = d 2^(48 - 2e) / m`` together with the division by 32.

The pair ``F`` is the force on the home atom. The neighbor atom receives
``-F``. A pair outside the cutoff keeps its slot in the pipeline and leaves
with zero force, so the issue rate does not depend on the data. From release
1.2 on its steps after the cutoff test load no register (see `Pair pipeline,
release 1.2`_), and a pair is live when it is valid and inside.

Coefficients
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Real value
     - Format
     - Integer
   * - ``C0``
     - 1.34958982
     - u18 F17
     - 176,893
   * - ``C1``
     - 0.42127871
     - u17 F18
     - 110,436
   * - ``C2``
     - 0.05289877
     - u14 F18
     - 13,867
   * - ``P``
     - 0.3275911
     - u17 F18
     - 85,876
   * - ``D0``
     - 2.13290163
     - u19 F17
     - 279,564
   * - ``D1``
     - 1.57992039
     - u18 F17
     - 207,083
   * - ``D2``
     - 0.48558114
     - u17 F18
     - 127,292
   * - ``D3``
     - 0.05280615
     - u14 F18
     - 13,843
   * - ``LOG2_E``
     - log2 e = 1.44269504
     - u18 F17
     - 189,097
   * - ``c0``
     - 0.99999861
     - s19 F18
     - 262,144
   * - ``c1``
     - -0.6930587
     - s19 F18
     - -181,681
   * - ``c2``
     - 0.23946567
     - s19 F18
     - 62,774
   * - ``c3``
     - -0.05325605
     - s19 F18
     - -13,961
   * - ``c4``
     - 0.00685188
     - s12 F18
     - 1,796
   * - ``A1``
     - 0.254829592
     - s19 F17
     - 33,401
   * - ``A2``
     - -0.284496736
     - s19 F17
     - -37,290
   * - ``A3``
     - 1.421413741
     - s19 F17
     - 186,308
   * - ``A4``
     - -1.453152027
     - s19 F17
     - -190,468
   * - ``A5``
     - 1.061405429
     - s19 F17
     - 139,121
   * - ``R2_MIN``
     - 2^-12 L^2
     - u48 F48
     - 2^36
   * - ``X_MAX``
     - 7.99997
     - u18 F15
     - 262,143
   * - ``PAIR_FORCE_MAX``
     - \-
     - s16
     - 18,766

The integers are the definition. ``c0`` rounds to exactly 1.0 in F18.

Pair-force bound
~~~~~~~~~~~~~~~~

A home partial force sums the pairs of one home atom within one home batch.
With cells of up to 32 atoms, a home atom meets at most 31 other atoms of its
own cell (15 later in its batch and 16 in the later batch) and at most 32 in
each of the 13 forward cells, which makes 13 x 32 + 31 = 447 terms. The
partial stays inside s24 when every component is at most

    ``PAIR_FORCE_MAX = floor((2^23 - 1) / 447) = 18,766``.

The largest pair force is below that for every register value. Write
``r_c = max(r, 2^-6)`` for the clamped distance. Because ``erfc`` and ``exp``
are at most 1 and every component of ``d`` is at most ``r_c``, a component is
at most ``|qi qj| (1/r_c + K) / (32 r_c)``. That is largest at the clamp,
with ``|q| = 8`` for both charges, EWALD_K at its register maximum
(``K`` just below 64) and ``ALPHA = 0``, where it is
``64 x (64 + 64) x 64 / 32 = 16,384``. The model gives 16,384 at that point,
and it checks every pair against ``PAIR_FORCE_MAX`` and raises an error on a
miss, so every case that the model computes checks the bound. A neighbor atom's share sums at
most 16 terms. The largest force sum of one atom, over 26 x 32 + 31 = 863
pairs, stays far inside the 40-bit sum.

Because every accumulator wraps and every addend is exact, a sum does not
depend on the order in which its terms arrive. The model and the RTL agree
bit for bit for any arbitration order.

Pipeline
--------

Each tile holds one ``rse_pair_pipe``, which is fully pipelined and takes a
pair at most every other cycle, the rate at which the tile issues. A pair has
41 products. ``w = qq g2`` is built in two halves, so a pair takes 42
multiplies, and 6 of them have a constant operand (``C2 m``, ``P x``,
``d D3``, ``x LOG2_E``, ``f c4`` and ``t A5``). Release 1.0 gave every
multiply a multiplier of its own, because a multiplier shared between the two
cycles of a pair was expected to miss 709 ps at SS. That expectation was
never measured (DR-20). Release 1.1 shares 12 multipliers, each between two
products in adjacent stages, and builds 30 (see `Pair pipeline, release
1.1`_).

Each multiply has its own stage, which registers the full-width product. The
rounding and the addition that follows take the next stage. When a rounded
value feeds another multiply, the multiply takes the value's floor, and the
round-up bit adds the other operand once more as an extra partial-product
row. That is exact, and it keeps the rounding carry out of the multiplier's
input. The sticky bit of each rounding is formed beside the product from the
operands' trailing zeros.

.. list-table:: Latency
   :header-rows: 1

   * - Step
     - Unit
     - Arithmetic steps
     - Cycles
   * - Issue, Read A registered
     - ``rse_pair_issue``
     - \-
     - 1
   * - Minimum image, ``r^2``, cutoff test, normalize
     - ``rse_distance``
     - Distance, Normalize
     - 4
   * - ``1/sqrt(m)`` and ``qq``
     - ``rse_rsqrt``
     - Reciprocal square root up to its last ``y z``, Force scale step 5
     - 12
   * - ``s`` and ``x``
     - ``rse_scaled_distance``
     - last ``y z`` of Reciprocal square root, Scaled distance
     - 3
   * - ``t`` beside ``exp(-x^2)``, and ``yy``
     - ``rse_divide``, ``rse_exp``
     - Divide (14), Exponential (13, from the unit's second stage), Force
       scale step 1
     - 14
   * - ``erfc`` polynomial and ``he``
     - ``rse_erfc``
     - erfc polynomial steps 1 and 2, Force scale step 2
     - 9
   * - Force scale and components
     - ``rse_force_scale``
     - erfc polynomial step 3, Force scale steps 3, 4 and 6 to 8
     - 7
   * - Total, issue to update
     -
     -
     - 50

The pipeline alone takes ``rse_pkg::PAIR_PIPE_LATENCY`` = 49 cycles, and
``rse_pair_pipe`` stops elaboration when its unit latencies add up to another
value. A pair enters the tile at issue. Its update (``rse_force_update``)
takes the force in the cycle in which it leaves the pipeline, 50 cycles after
issue, and writes the partial force at the end of that cycle. The cap is 80
cycles. The tile's RTL asserts the cap and that every Write A comes exactly
50 cycles after its issue. A neighbor atom can wait up to 30 cycles in the
input register while it is paired with 16 home atoms, which is why the count
starts at issue and not at the atom's arrival (DR-13).

Operands that are needed late travel beside the units in delay lines (the
displacement, both charges, ``y``, ``yy`` and the exponential). In the
synthesis of release 1.0 the delay-line modules hold 5,335 of the pipeline's
9,076 flops, of which 2,888 carry the displacement, 1,344 the charges and 828
``y`` and ``yy`` (``1/r`` and ``1/r^2`` in scaled form). The units hold
further copies of their own operands beside these. In release 1.1 the
delay lines other than the pair tag hold each operand for two cycles in one
register (see `Half-rate delay lines`_).

Pair pipeline, release 1.1
--------------------------

Release 1.1 computes the pair force of `Arithmetic`_ bit for bit as release
1.0 does, with 30 multipliers in place of 42 and 3,736 fewer flops. The tile
issues a pair at most every other cycle and the pipeline never stalls, so a
multiplier or a register of the pipeline carries a pair in at most every
other cycle. Release 1.1 uses that twice. Two products in adjacent stages
share one multiplier, and each delay line holds a pair's operand in one
register for two cycles, behind a clock gate. The latency of 49 cycles and
the tile's ports do not change. In functional mode the tile behaves at its
ports exactly as release 1.0 does, cycle for cycle. The scan chains get
shorter (see `Reset, scan and the first pair`_).

Stage numbering
~~~~~~~~~~~~~~~

A pair is in stage 0 in the cycle in which ``in_valid`` is asserted, and in
stage ``s`` after ``s`` clock edges. The valid bit of stage ``s`` is
``valid_stage[s - 1]``. A product of stage ``s`` is formed from stage
``s - 1`` registers and loaded at full width into a stage ``s`` register, and
its rounding takes stage ``s + 1``. Each unit counts its own stages from its
offset, which is 0 for ``rse_distance``, 4 for ``rse_rsqrt``, 16 for
``rse_scaled_distance``, 19 for ``rse_divide`` and ``rse_exp``, 33 for
``rse_erfc`` and 42 for ``rse_force_scale``. The suffix of a register in the
RTL plus its unit's offset gives its stage. The force leaves in stage 49.

Two pairs are never in adjacent stages. A multiplier that serves one product
in stage ``a`` and one in stage ``a + 1`` therefore never has two pairs at
once, whatever the gaps between issues. Products two or more stages apart
never share a multiplier, because an issue gap of that length would bring
both products into one cycle.

Products by stage
~~~~~~~~~~~~~~~~~

Release 1.1 starts the exponential one stage later and moves three products
within their slack, so that products of neighbouring units fall in adjacent
stages. ``qq = qi qj`` moves to stage 6 in ``rse_rsqrt``, ``yy`` to stage 32
in ``rse_divide`` and ``he = E yy`` to stage 37 in ``rse_erfc``. ``yy`` is
``rne(y y, 17)``, which is Force scale step 1. It is formed from the rounded
``y`` that the ``1/r`` line carries at stage 31, with no row.

In the table, Module is the module that holds the product's multiplier and
product register. Operands gives the widths as multiplied, with ``s`` for a
signed multiply. A source "register" is an operand register, and "product"
is an operand taken straight from the product register of the stage before.
Such an operand enters as its floor, and its round-up carry adds the other
operand once more as an extra partial-product row (Row). Multiplier names
the shared multiplier, or "own" for a multiplier of the product's own.

====  ====  =======================  =========================  ==========  ==================  ===  ==========
1.0   1.1   Module                   Product                    Operands    Source              Row  Multiplier
====  ====  =======================  =========================  ==========  ==================  ===  ==========
2     2     ``rse_distance``         ``dk^2``, three axes       s24 x s24   register            no   own
5     5     ``rse_rsqrt``            ``C2 m``                   u18 x u14   register, constant  yes  own
43    6     ``rse_rsqrt``            ``qq = qi qj``             s16 x s16   register            no   M1
7     7     ``rse_rsqrt``            ``m u``                    u19 x u17   register            no   M1
9     9     ``rse_rsqrt``            ``y0 y0``                  u17 x u17   register            no   M8
10    10    ``rse_rsqrt``            ``m v``                    u19 x u17   product             yes  M8
12    12    ``rse_rsqrt``            ``y0 z``                   u17 x u19   register            no   M9
13    13    ``rse_rsqrt``            ``y1 y1``                  u17 x u17   product             yes  M9
14    14    ``rse_rsqrt``            ``m v``                    u19 x u17   product             yes  own
16    16    ``rse_scaled_distance``  ``y1 z``                   u17 x u19   register            no   M10
17    17    ``rse_scaled_distance``  ``s = m y``                u19 x u17   product             yes  M10
18    18    ``rse_scaled_distance``  ``ALPHA s``                u16 x u18   product             yes  own
20    20    ``rse_divide``           ``P x``                    u18 x u17   register, constant  no   own
20    21    ``rse_exp``              ``x LOG2_E``               u18 x u18   register, constant  no   own
22    22    ``rse_divide``           ``d D3``                   u18 x u14   register, constant  no   own
22    23    ``rse_divide``           ``x g``                    u18 x u19   register            no   M2
24    24    ``rse_divide``           ``d h2``                   u18 x u17   register            no   M2
24    25    ``rse_exp``              ``f c4``                   u16 x u11   register, constant  no   own
26    26    ``rse_exp``              ``d h1``                   u18 x u18   register            no   M3
26    27    ``rse_exp``              ``f h3``                   s17 x s15   register            no   M3
28    28    ``rse_exp``              ``d t0``                   u18 x u17   register            no   M4
28    29    ``rse_exp``              ``f h2``                   u16 x u16   register            no   M4
30    30    ``rse_exp``              ``t0 r``                   u17 x u18   register            no   M5
30    31    ``rse_exp``              ``f h1``                   s17 x s19   register            no   M5
31    31    ``rse_divide``           ``d t1``                   u18 x u17   product             yes  own
17    32    ``rse_divide``           ``yy = y y``               u18 x u18   register            no   M6
33    33    ``rse_divide``           ``t1 r``                   u17 x u18   register            no   M6
34    34    ``rse_erfc``             ``t A5``                   u17 x u18   product, constant   yes  own
36    36    ``rse_erfc``             ``t h``                    s19 x s19   register            no   M7
43    37    ``rse_erfc``             ``he = E yy``              u19 x u18   register            no   M7
38    38    ``rse_erfc``             ``t h``                    u18 x u18   register            no   own
40    40    ``rse_erfc``             ``t h``                    u18 x u17   register            no   own
42    42    ``rse_force_scale``      ``tp = t h``               u18 x u18   register            no   M11
43    43    ``rse_force_scale``      ``tp y``                   u18 x u19   product             yes  M11
45    45    ``rse_force_scale``      ``g2 = b he``              u18 x u19   register            no   M12
46    46    ``rse_force_scale``      ``w``, low half            u16 x u21   product             yes  M12
46    46    ``rse_force_scale``      ``w``, high half           s16 x s22   product             yes  own
48    48    ``rse_force_scale``      ``Fk = w dk``, three axes  s24 x s24   register            no   own
====  ====  =======================  =========================  ==========  ==================  ===  ==========

The 42 multiplies take 12 shared multipliers and 18 of their own, so release
1.1 builds 30 multipliers. In release 1.0, 11 of the 42 multiplies fall on
odd stages and 31 on even stages.

Shared multipliers
~~~~~~~~~~~~~~~~~~

A shared multiplier sits in the module of its later product, so the
exponential's ``x g`` is formed in ``rse_divide`` and three products of the
divide in ``rse_exp``. It has a 2:1 multiplexer on each operand. The select
is the valid bit of the stage that holds the earlier product's operands, and
while it is low the multiplier takes the later product's operands. Both
products load one product register, because each product is read only in the
cycle after its multiply. The register is named after both products, and
each product keeps its own name as a slice of it. Each product keeps its own
sticky bit and its own rounding in the next stage. The later product's row is
switched off while the select is high.

A signed and an unsigned product share a multiplier with one more bit on
each operand, and each operand is sign- or zero-extended for its product.
That applies to M1, M3, M5 and M7 (DR-28).

====  =======================  ===================  ==================  ===================  ==============  ====================  ================
Name  Module                   Product register     Earlier product     Later product        Operands        Select                Later operand
====  =======================  ===================  ==================  ===================  ==============  ====================  ================
M1    ``rse_rsqrt``            ``qq_mu_product``    6, ``qq``           7, ``m u``           20 x 18 signed  ``valid_stage[4]``    register
M2    ``rse_divide``           ``z_h1_product``     23, ``x g``         24, ``d h2``         18 x 19         ``valid_stage[21]``   register
M3    ``rse_exp``              ``t_h2_product``     26, ``d h1``        27, ``f h3``         19 x 19 signed  ``valid_stage[24]``   register
M4    ``rse_exp``              ``q_h1_product``     28, ``d t0``        29, ``f h2``         18 x 17         ``valid_stage[26]``   register
M5    ``rse_exp``              ``t_h0_product``     30, ``t0 r``        31, ``f h1``         18 x 19 signed  ``valid_stage[28]``   register
M6    ``rse_divide``           ``yy_t_product``     32, ``yy``          33, ``t1 r``         18 x 18         ``valid_stage[30]``   register
M7    ``rse_erfc``             ``h2_he_product``    36, ``t h``         37, ``he``           20 x 19 signed  ``valid_stage[34]``   register
M8    ``rse_rsqrt``            ``yy_mv_product``    9, ``y0 y0``        10, ``m v``          19 x 17         ``valid_stage[7]``    previous product
M9    ``rse_rsqrt``            ``yz_yy_product``    12, ``y0 z``        13, ``y1 y1``        17 x 19         ``valid_stage[10]``   previous product
M10   ``rse_scaled_distance``  ``yz_s_product``     16, ``y1 z``        17, ``s = m y``      19 x 17         ``valid_stage[14]``   previous product
M11   ``rse_force_scale``      ``tp_b_product``     42, ``tp``          43, ``tp y``         18 x 19         ``valid_stage[40]``   previous product
M12   ``rse_force_scale``      ``g_w_product``      45, ``g2``          46, ``w`` low half   18 x 21         ``valid_stage[43]``   previous product
====  =======================  ===================  ==================  ===================  ==============  ====================  ================

M10 pairs ``m`` with ``z`` and ``y`` with ``y1``, which keeps it at 19 x 17.
For M1 to M7 both products take their operands from registers. For M8 to M12
the later product takes an operand straight from the earlier product's
register, so the multiplexer sits between that register and the multiplier,
in the same cycle as the multiply and its row.

Half-rate delay lines
~~~~~~~~~~~~~~~~~~~~~

A delay line of ``L`` cycles that starts at a full-rate register of stage
``s0`` has registers that load at edges ``s0 + 1``, ``s0 + 3`` and so on, and
each one holds its operand for two cycles. The register that loads at edge
``e`` is clocked through the clock gate wrapper with ``valid_stage[e - 2]``
as its enable (``in_valid`` for ``e = 1``). A line of odd length ends with
one plain register. A line therefore has ``L / 2`` registers, rounded up, and
it delivers each operand in the same cycle as a full-rate line would. Every
tap in the middle of a line falls inside the two-cycle window of one
register. ``valid_stage`` itself stays at full rate and reset clears it, so
the enables come straight from its flops.

The pair tag stays a full-rate line. Its last flag must be 0 in every stage
behind a valid last pair, as in release 1.0, and a half-rate tag would keep
a stale flag in its last register (DR-30). The exponent has no line of its
own. The scaled distance reads it at stage 18 from the geometry line's
register that loads at stage 17.

===============================  ========  ==  =====  =====  ==============================================
Line                             Stages    L   Width  Flops  Enables
===============================  ========  ==  =====  =====  ==============================================
Pair tag, full rate              0 to 49   49  1      49     none
Charges                          0 to 5    5   32     96     ``in_valid``, ``valid_stage[1]``
``qq``                           6 to 45   39  32     640    ``valid_stage[5]`` to ``[41]``
Displacement, exponent, inside   4 to 42   38  76     1,444  ``valid_stage[3]`` to ``[39]``
Displacement in distance         1 to 4    3   72     144    ``valid_stage[0]``
Displacement in force scale      42 to 47  5   72     216    ``valid_stage[41]``, ``[43]``
Exponent, inside in force scale  42 to 48  6   4      12     ``valid_stage[41]`` to ``[45]``
``m`` in rsqrt                   5 to 16   11  19     114    ``valid_stage[4]`` to ``[12]``
``y0`` in rsqrt                  8 to 11   3   17     34     ``valid_stage[7]``
``y1`` in rsqrt                  13 to 15  2   17     17     ``valid_stage[12]``
``y`` (``1/r``)                  17 to 42  25  18     234    ``valid_stage[16]`` to ``[38]``
``yy`` (``1/r^2``)               33 to 36  3   18     36     ``valid_stage[32]``
``d`` in divide                  21 to 30  9   18     90     ``valid_stage[20]`` to ``[26]``
``t0`` in divide                 27 to 29  2   17     17     ``valid_stage[26]``
``t1`` in divide                 31 to 32  1   17     17     none
``x`` in exponential             19 to 22  3   18     36     ``valid_stage[18]``
``f`` in exponential             24 to 30  6   16     48     ``valid_stage[23]`` to ``[27]``
``n`` in exponential             24 to 32  8   7      28     ``valid_stage[23]`` to ``[29]``
``E``                            33 to 36  3   19     38     ``valid_stage[32]``
``he``                           38 to 44  6   19     57     ``valid_stage[37]`` to ``[41]``
``t`` in erfc                    34 to 41  7   18     72     ``valid_stage[33]`` to ``[37]``
Total                                                 3,439
===============================  ========  ==  =====  =====  ==============================================

A range of enables takes every second bit. Flops counts the register bits of
each line in the RTL.

Clock gates
~~~~~~~~~~~

Release 1.1 adds 57 clock gate wrappers, one for each module and loading
stage, which brings the tile to 145. Each is an ICG behind
``rse_clock_gate`` with ``scan_en`` as its test enable. Every unit that holds
a gated register or a shared multiplier takes its valid bits, the reset and
``scan_en`` as inputs, and each unit's ``valid`` port is indexed by its own
stage. ``rse_scaled_distance`` and ``rse_force_scale`` take their valid bits
from stage ``-1`` of their own count, because the earlier products of M10
and M11 have their operands in the stage before the unit.

.. list-table:: Clock gates added in release 1.1
   :header-rows: 1

   * - Module
     - Gates
     - Loading stages
   * - ``rse_pair_pipe``
     - 32
     - odd stages 1 to 41 (charges, geometry, ``qq``), even stages 20 to 40
       (``1/r``)
   * - ``rse_distance``
     - 1
     - 2
   * - ``rse_rsqrt``
     - 6
     - 6, 8, 9, 10, 12, 14
   * - ``rse_scaled_distance``
     - 1
     - 18
   * - ``rse_divide``
     - 4
     - 22, 24, 26, 28
   * - ``rse_exp``
     - 5
     - 20, 25, 27, 29, 31
   * - ``rse_erfc``
     - 5
     - 34, 35, 37, 39, 41
   * - ``rse_force_scale``
     - 3
     - 43, 45, 47

Reset, scan and the first pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reset clears ``valid_stage`` but no data register. After a reset, in the
middle of a run or at power-up, no gated register loads until a pair reaches
it, and a shared product register may load data that no stage reads. Each
register is first loaded by the first pair that reaches it, and
``out_valid`` stays low until that pair leaves, so no stale value reaches the
update. An issue gap of any length from two cycles up, odd or even, leaves
the loads of two pairs at least two edges apart. A FLUSH record waits until
no pair is in flight, so the pipeline is empty and every gate is closed
while the entries are drained.

In shift mode ``scan_en`` opens every gate, so every gated register stays on
its chain. In capture the gated registers follow the valid bits shifted into
``valid_stage``.

The scan chains change length. The tile's trial synthesis keeps 12,574 flops
in place of 16,310, so each of its 8 chains is shorter than the 2,038 or
2,039 flops of release 1.0 (see `Tile as routed`_). The placement of
pipe-trial-1 stitches them into chains of 1,571 or 1,572 flops, which the
interface description gives. What stays cycle for cycle at the tile's ports
is its functional behaviour, with ``scan_en`` low.

Checks
~~~~~~

Release 1.1 adds 70 concurrent assertions. Like the tile's other checks, each
is off while the reset is low and until the reset has been low for eight
cycles.

.. list-table:: Assertions added in release 1.1
   :header-rows: 1

   * - Check
     - Count
     - Where
   * - ``in_valid`` is never high in two cycles running
     - 1
     - ``rse_pair_pipe``
   * - a half-rate register never loads while it holds a pair that has still
       to read it
     - 57
     - beside each clock gate
   * - the two stages of a shared multiplier are never valid together
     - 12
     - beside each shared multiplier

Each of the 70 was seen to fail once, on a copy of the pair pipeline's
testbench that issues pairs in consecutive cycles.

Trial synthesis
~~~~~~~~~~~~~~~

The tile of each release was synthesized with the same tool and settings at
SS and 709 ps. These are synthesis figures before scan insertion and layout,
with ideal clocks and wires estimated by fan-out, and scan insertion and
timing repair add to them.

.. list-table:: Trial synthesis, SS, 709 ps, before scan and layout
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change
   * - Tile cells
     - 67,807
     - 55,211
     - -18.6%
   * - Tile standard-cell area (um2)
     - 10,310.1
     - 8,374.9
     - -18.8%
   * - Pair pipeline cells
     - 53,287
     - 40,688
     - -23.6%
   * - Pair pipeline area (um2)
     - 7,339.4
     - 5,398.0
     - -26.5%
   * - Tile flops
     - 16,310
     - 12,574
     - -3,736
   * - Pair pipeline flops
     - 9,076
     - 5,340
     - -3,736
   * - Clock gates
     - 88
     - 145
     - +57

The release targets are set from this trial synthesis. The tile must
synthesize to at most 56,300 cells (55,211 plus 2%), with a standard-cell
area of at most 8,542 um2 (8,374.9 plus 2%).

Timing trials
~~~~~~~~~~~~~

Two trials decide whether the shared multipliers keep their multiplexers
where they are. Stages 36 and 37 (M7) test a multiplexer on independent
operands in the multiply cycle, on the widest such multiplier. Stages 45 and
46 (M12) test a multiplexer behind a product register, with its row. Each
trial is run at placement of the full tile at SS and 709 ps, with scan
flops, clock gates, OCV and clock uncertainty. If M7 misses, M1 to M7 take
their multiplexers one stage earlier, in front of a shared operand register.
If M12 misses, M8 to M12 are not shared, and each of their products gets its
own multiplier.

Both trials pass (pipe-trial-1), so all twelve multipliers are shared. At
placement the worst path into the product register is +31.5 ps for M7 and
+28.4 ps for M12, and no shared multiplier has less than the tile's worst
slack of +19.3 ps (M8).

.. list-table:: Worst setup slack into each shared product register at placement, SS (pipe-trial-1)
   :header-rows: 1

   * - Multiplier
     - Slack
     - Multiplier
     - Slack
   * - M1
     - +34.6 ps
     - M7
     - +31.5 ps
   * - M2
     - +44.8 ps
     - M8
     - +19.3 ps
   * - M3
     - +33.3 ps
     - M9
     - +21.2 ps
   * - M4
     - +21.7 ps
     - M10
     - +22.0 ps
   * - M5
     - +20.9 ps
     - M11
     - +20.6 ps
   * - M6
     - +20.2 ps
     - M12
     - +28.4 ps

Comparison with release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

You compare the two releases with ``make compare-tile``. It builds release
1.0's tile from the release commit beside the current tile, drives both with
the same random legal records, back-pressure and resets, and compares all
eight output ports in every cycle. ``make compare-tile-fails`` applies a
change that drops the round-up row of ``g2`` from both halves of ``w`` and
must end in a mismatch.

.. list-table:: Results of release 1.1
   :header-rows: 1

   * - Run
     - Result
   * - ``make test-pair-pipe``
     - 102,803 vectors pass, issue gaps of 2 to 5 cycles
   * - ``make test-unit-benches``
     - every tile, register block, force bank and run control case passes
   * - ``make bench``
     - 11 of 11 runs pass, every pinned cycle count met
   * - ``make compare-tile``
     - 3,000,000 cycles over seeds 1 to 3, 0 mismatches
   * - ``make compare-tile``, seeds 1 to 100
     - 100,000,000 cycles, 0 mismatches
   * - ``make compare-tile-fails``
     - fails as it must, first mismatch at cycle 264
   * - ``make xcheck-tile``, ``make xcheck-top``
     - pass

The comparison covers functional mode only, with ``scan_en`` low. No layout,
timing trial, sign-off, equivalence check or formal job has been run on
release 1.1, so the scan shift simulation and the proof of tile 93 are still
to be run on it.

Pair pipeline, release 1.2
--------------------------

Release 1.2 stops the pair pipeline's work for a candidate pair outside the
cutoff. In the sign-off workload about 4% of the candidate pairs lie inside
the cutoff, and with cells as wide as the cutoff about 15% would, so most of
the switching of stages 5 to 48 serves no result. From the register that
holds the cutoff test on, a pair's data registers load only when the pair is
inside. The arithmetic of `Arithmetic`_ and its bit-exact results, the issue
rate, the 49-cycle pipeline and the 50-cycle latency from issue to update,
the update, the tile's ports and its behaviour at them cycle for cycle in
functional mode, and the top's RTL stay as in release 1.1.

Live bits
~~~~~~~~~

``valid_stage`` stays at full rate and still carries each pair's slot: the
pair tag, ``out_valid``, the pair FIFO, the update and the flush follow it as
in release 1.1. Beside it runs a full-rate live line, indexed by stage like
``stage_valid`` (``live_stage[s]`` belongs to stage ``s``, whose valid bit is
``valid_stage[s - 1]``). The cutoff test's result is registered in stage 4
(``in_cutoff`` of ``rse_distance``, Distance step 4), and the live bit of
stage 4 is

``live_stage[4] = valid_stage[3] && in_cutoff``

one AND gate of two flops. From stage 5 to stage 48 ``live_stage[s]`` is a
flop loaded from ``live_stage[s - 1]`` on every edge, and reset clears it
together with ``valid_stage``. A live bit is high exactly while its stage
holds a valid pair that is inside the cutoff. The live line replaces the
inside flag's half-rate copies (19 in the geometry line, 3 in the force
scale), so the tile has 44 live flops in place of 22 flag flops (+22 flops).

Gated registers
~~~~~~~~~~~~~~~

Stages 0 to 4 are not changed: the issue registers' charge copies (loading
stages 1 and 3), the distance unit's registers and its displacement copy
(stage 2) load as in release 1.1, and ``in_cutoff`` itself loads on every
edge. From stage 5 on, every data register of a pair is clocked through the
clock gate wrapper, and a register that loads in stage ``s`` has
``live_stage[s - 1]`` as its enable. Registers of one module that load in
one stage share one gate. The half-rate copies of release 1.1 keep their
gates with the live bit in place of the valid bit, and the registers that
loaded on every edge in release 1.1 get gates of their own, or join the gate
of a half-rate copy of the same module and stage.

Each shared multiplier's product register loads in two stages, for its
earlier product in stage ``a`` and for its later one in stage ``a + 1``. Its
gate's enable is ``live_stage[a - 1] || live_stage[a]``, one OR gate of two
flops. The operand select is ``live_stage[a - 1]``, the live bit of the stage
that holds the earlier product's operands, where release 1.1 had
``valid_stage[a - 2]`` (both bits of stage ``a - 1``), and the later
product's row is off while the select
is high. Because two pairs are never in adjacent stages, two live bits of
adjacent stages are never high together, and the select is the same as in
release 1.1 in every cycle in which the register loads.

Every enable therefore comes from flops through at most one gate. No stage,
no multicycle path and no timing exception is added.

.. list-table:: Gates of release 1.2, by module and loading stage
   :header-rows: 1

   * - Module
     - Loading stage: registers (enable)
   * - ``rse_pair_pipe``
     - 1 and 3: charge copies (``in_valid``, ``valid_stage[1]``, as in
       release 1.1); odd stages 5 to 41: geometry copies, and ``qq`` copies
       from 7 (``live_stage[s - 1]``); even stages 20 to 40: ``1/r`` copies
       (``live_stage[s - 1]``); 42: ``inv_r_late`` (``live_stage[41]``, new)
   * - ``rse_distance``
     - 2: displacement copy (``valid_stage[0]``, as in release 1.1)
   * - ``rse_rsqrt``
     - 5: ``mant1``, ``c2_product1``, ``home_q1``, ``nbr_q1`` (new); 6:
       ``u2``, ``mant2``; 6 and 7: M1 ``qq_mu_product`` (new); 8: ``y0_4``,
       ``mant4``; 9: ``yy_sticky5``, ``y0_5``; 9 and 10: M8
       ``yy_mv_product`` (new); 10: ``mant6``; 11: ``z7``, ``y0_7`` (new);
       12: ``yz_sticky8``, ``mant8``; 12 and 13: M9 ``yz_yy_product`` (new);
       13: ``y1_9``, ``yy_sticky9`` (new); 14: ``mv_product10``, ``y1_10``,
       ``mant10``; 15: ``z11`` (new); 16: ``mant12`` (new)
   * - ``rse_scaled_distance``
     - 16: ``yz_sticky0`` (new); 16 and 17: M10 ``yz_s_product`` (new); 17:
       ``rounded_y1``, ``s_sticky1`` (new); 18: ``x_product2``,
       ``rounded_y2``; 19: ``x`` (new)
   * - ``rse_divide``
     - 20: ``px_product1`` (new); 21: ``d2`` (new); 22: ``h2_product3``,
       ``d3``; 23: ``h2_4`` (new); 23 and 24: M2 ``z_h1_product`` (new); 24:
       ``d5``; 25: ``h1_6`` (new); 26: ``d7``; 27: ``t0_8`` (new); 28:
       ``t0_9``, ``d9``; 29: ``r10`` (new); 30: ``t_sticky11``, ``d11``
       (new); 31: ``t1_12``, ``q_product12`` (new); 32: ``r13``, ``t1_13``
       (new); 32 and 33: M6 ``yy_t_product`` (new); 33: ``t_sticky14``,
       ``yy14`` (new)
   * - ``rse_exp``
     - 20: ``x1``; 21: ``g_product2`` (new); 22: ``g3``, ``x3`` (new); 24:
       ``z5`` (new); 25: ``h3_product6``, ``f6``, ``n6``; 26: ``h3_7`` (new);
       26 and 27: M3 ``t_h2_product`` (new); 27: ``f8``, ``n8``; 28:
       ``h2_9`` (new); 28 and 29: M4 ``q_h1_product`` (new); 29: ``f10``,
       ``n10``; 30: ``h1_11`` (new); 30 and 31: M5 ``t_h0_product`` (new);
       31: ``n12``; 32: ``h0_13`` (new); 33: ``value`` (new)
   * - ``rse_erfc``
     - 34: ``t1``, ``h3_product1``, ``yy1``, ``exp_term1``; 35: ``h3_2``,
       ``t2``; 36: ``yy3``, ``exp_term3`` (new); 36 and 37: M7
       ``h2_he_product`` (new); 37: ``h2_4``, ``t4``; 38: ``he5``,
       ``h1_product5`` (new); 39: ``h1_6``, ``t6``, ``he6``; 40:
       ``h0_product7`` (new); 41: ``h0_8``, ``t8``, ``he8``
   * - ``rse_force_scale``
     - 42: ``tp_sticky0`` (new); 42 and 43: M11 ``tp_b_product`` (new); 43:
       ``he1``, ``qq1``, ``exponent1``, ``disp1``; 44: ``b2`` (new); 45:
       ``g_sticky3``, ``qq3``, ``exponent3``, ``disp3``; 45 and 46: M12
       ``g_w_product`` (new); 46: ``w_high4``, ``w_sticky4`` (new); 47:
       ``w5``, ``disp5``, ``exponent5``; 48: ``force_product6``,
       ``force_sticky6`` (new)

Where a gate of release 1.1 gated only a half-rate copy and release 1.1 had
full-rate registers of the same module and stage, those registers join it
(for example ``u2`` joins ``mant2``). The tile gains 46 gates (8 in
``rse_rsqrt``, 4 in ``rse_scaled_distance``, 12 in ``rse_divide``, 11 in
``rse_exp``, 4 in ``rse_erfc``, 6 in ``rse_force_scale`` and 1 in
``rse_pair_pipe``), from 145 to 191. Of these 191, 100 take a live bit or an
OR of two. A unit takes its live bits beside its valid bits, as a ``live``
port indexed by its own stage like its ``valid`` port.

What keeps loading
~~~~~~~~~~~~~~~~~~

- ``valid_stage``, the live line and the pair tag, at full rate.
- The run's configuration copies beside the pipeline (``cutoff_sq``,
  ``alpha``, ``ewald_k``). They are not a pair's data, and a cutoff copy
  gated by the live bit would never take a new cutoff after a run in which
  no pair was inside.
- Stages 1 to 4 (issue copies and distance), as in release 1.1.
- The last force register ``force7`` (stage 49), which loads on every edge
  as in release 1.1.

The force of an outside pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages behind an outside pair hold the operands of the last inside pair
that passed them, or unknown values after reset, because reset clears no
data register. The select in front of ``force7`` gives zero when
``live_stage[48]`` is low, whatever stage 48 holds, and otherwise the rounded
product, so Force scale step 8 reads ``F = 0`` when not live. The select
reads the live bit itself, so a wrong live bit changes a force that the
benches compare. The last force register is not gated, because a gate there
would put the zero select behind the register, on the update's Write A path
(DR-36).

An outside pair's update runs as in release 1.1. It still pops the pair
FIFO, compares its owner, may emit the home sum, writes its zero force by
Write A, restarts the neighbor sum on entry 0 and takes its credits. Only
its force is zero (DR-35).

Reset and scan with live bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reset clears ``valid_stage`` and the live line. A gated register keeps its
value, unknown at power-up, until the first inside pair reaches it; an
outside pair reads only registers whose values reach nothing but the zero
select. A shared product register may load for an inside pair in either of
its stages only. A FLUSH record waits until no pair is in flight, so the
live line is clear and every live gate closed while the entries drain.

In shift mode ``scan_en`` opens every gate, so every gated register stays on
its chain. In capture the gates follow the live bits shifted into the live
line and the ``in_cutoff`` and ``valid_stage`` flops. The tile gains 22
flops, and the placement stitches its 12,596 flops into 8 chains of 1,574
or 1,575 flops, 3 more than in release 1.1, which the interface description
gives.

Gating checks
~~~~~~~~~~~~~

Each check is off while the reset is low, from the first cycle with
``scan_en`` high, and until a reset of at least eight cycles has been seen
after power-up or after the last scan cycle. A scan capture leaves arbitrary
state, so the checks wait for the reset that follows it.

.. list-table:: Assertions of release 1.2
   :header-rows: 1

   * - Check
     - Count
     - Where
   * - no gate behind a live bit opens while its live bit (or both live bits
       of a shared product register) is low, and none of its registers
       changes in the next cycle
     - 118 pairs
     - beside each register group behind the 100 live gates (each of the
       pipeline's odd gates serves two lines and has a pair for each)
   * - a live bit is high only in a valid stage (``live_stage[s]`` implies
       ``valid_stage[s - 1]``, stages 4 to 48)
     - 45
     - ``rse_pair_pipe``
   * - an outside pair leaves with zero force: ``force7`` is zero in the
       cycle after ``valid_stage[47]`` high with ``live_stage[48]`` low
     - 1
     - ``rse_force_scale``
   * - the two stages of a shared multiplier are never live together
     - 12
     - beside each shared multiplier
   * - a half-rate register never loads while it holds a pair that has
       still to read it
     - 57
     - beside each half-rate copy, on live bits for the 54 behind live gates
       and on valid bits for the 3 in stages 1 to 3
   * - ``in_valid`` is never high in two cycles running
     - 1
     - ``rse_pair_pipe``, as in release 1.1
   * - the two stages of a shared multiplier are never valid together
     - 12
     - as in release 1.1

The gate check reads the gate's enable pin, so it also fails on an enable
held high whose register would reload the same value. The pair pipeline has
no operand-range assertions. Any that are added must hold on live stages
only, because a stage behind an outside pair holds stale or unknown values.

A mutant that holds a live enable high loads registers that no live stage
reads, so it gives release 1.1's behaviour and no port shows it (DR-39).
Where sign-off's own proof leaves such a mutant undecided, the project proves
it and lists it with the tile's mutant figures (see `Verification`_).

Power and targets
~~~~~~~~~~~~~~~~~

Power depends on the share of candidate pairs inside the cutoff and on how
many of them have a non-zero exponential, so the release gives the tile's and
the block's power at TT at three points, each from a gate-level run of the
final netlist: the sign-off workload (share inside counted from the case), a
run with cells as wide as the cutoff in every direction (about 15% inside),
and the peak, where every candidate pair is inside and has ``a r`` below 3.6
(the workload's atoms with CUTOFF_SQ at all ones and ALPHA 4, DR-37). The
static drop is given on the workload and on the peak. The top's drop at the
peak comes from a second sign-off configuration of the top that runs the
peak and counts each tile at its own peak power (DR-38). The grid stays as
in release 1.1 only if both drops stay within 0.5% in the tile and 1.5% in
the top.

A trial decides the release. The changed tile is synthesized and placed at
SS with scan flops, clock gates, OCV and uncertainty, and its workload power
is measured at TT as sign-off measures it. The aim is at least 40% less tile
power on the workload than release 1.1's 33.85 mW. Below 15% the change is
not worth a release, and the RTL stays at release 1.1. The release's power
target and its synthesis limits are set from the trial (see `Trial of
release 1.2`_).

The tile keeps release 1.1's outline (103.95 x 136.35 um) if its utilization
at the floorplan stays within 68.0% to 68.5%, and is otherwise floorplanned
again at 68%. The die stays at 695.79 x 463.86 um (322,749 um2), within the
locked outline goal. The new gates add insertion delay inside the tile,
where release 1.1's latest flop is at 628.7 ps, so they have 21.3 ps of the
650 ps limit (release 1.1's 57 gates took about 4 ps). The enable paths meet
709 ps at SS with no timing exception.

Trial of release 1.2
~~~~~~~~~~~~~~~~~~~~

The gated tile was synthesized with release 1.1's tool and settings at SS
and 709 ps, floorplanned, placed with scan flops, clock gates, 5% OCV and
20 ps of setup uncertainty, and carried on through the tree and routing to a
final netlist, on which sign-off's power check ran the workload at TT
(trial-r12-1).

.. list-table:: Trial of release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 trial
   * - Synthesized cells and standard-cell area
     - 55,211 and 8,374.9 um2
     - 54,387 and 8,305.4 um2
   * - Flops and clock gates
     - 12,574 and 145
     - 12,596 and 191
   * - Utilization at the floorplan, release 1.1 outline
     - 68.0%
     - 67.4%
   * - Setup WNS at placement, SS
     - +19.3 ps (pipe-trial-1)
     - +18.0 ps at the new outline
   * - Worst slack into a pipeline clock gate enable at placement
     - \-
     - +472.6 ps (M7's gate in ``rse_erfc``)
   * - Write A's worst slack at placement
     - \-
     - +21.0 ps
   * - Workload power at TT, tile
     - 33.85 mW (release-1.1)
     - 9.63 mW
   * - Clock power at TT, tile
     - 4.51 mW
     - 2.71 mW
   * - Pair pipeline's power at TT
     - 23.20 mW, 68.5% of the tile
     - 3.74 mW, 38.8% of the tile

The trial's tile takes 71.6% less power on the workload than release 1.1,
well past the aim of 40%, so release 1.2 goes ahead. At placement the other
register file ports have 294.9 ps (Write B) to 429.5 ps (Read A) of slack,
and every enable path of the pipeline's 103 gates has more than 470 ps,
because each comes from a flop through at most one gate.

The release's targets are set from the trial. The tile must synthesize to
at most 55,475 cells (54,387 plus 2%) with a standard-cell area of at most
8,471 um2 (8,305.4 plus 2%), and its workload power at TT must stay at or
below 10.1 mW (the trial plus 5%), which the tile's sign-off configuration
holds as a goal. The tile's smaller netlist puts it at 67.4% in release
1.1's outline, outside the window of 68.0% to 68.5%, so the tile is
floorplanned again at 68% (see `Tile as routed`_).

Comparison with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-tile`` builds release 1.1's tile from commit bff8de4 beside
the current tile, drives both with the same random legal records,
back-pressure and resets, and compares all eight output ports in every
cycle. Each run draws one of six classes of cutoff and atom spread: none
inside, about 4% as in the workload, about 15% as with cells as wide as the
cutoff, about 50%, all inside (CUTOFF_SQ at all ones or above the largest
distance), and the register corners. A tenth of the neighbors are placed so
that ``r2[47:16]`` equals CUTOFF_SQ, or lies one below or one above it. A
fifth of the runs pace single-pair records 1, 2, 3 or 5 cycles apart, and
half of the resets are followed by outside pairs. A census computed from the
ports counts the pairs inside for each class and checks that a neighbor
whose pairs all lie outside returns zero force. A run of a million cycles
fails if a class or the pairs at the cutoff were never drawn.
``make compare-tile-fails`` removes the zero select in front of ``force7``
and must end in a mismatch.

.. list-table:: Comparison of release 1.2 with release 1.1
   :header-rows: 1

   * - Run
     - Result
   * - ``make compare-tile``, seeds 1 to 3
     - 3,000,000 cycles, 0 mismatches. Inside, by class for seed 1: 0.2%,
       4.3%, 15.0%, 49.6% and 100%; 286 pairs at the cutoff, 144 one below
       and 159 one above
   * - ``make compare-tile-fails``
     - fails as it must, first mismatch at cycle 155
   * - ``late_live.patch``, one gate of ``rse_exp`` on the next stage's live
       bit
     - fails, first mismatch at cycle 165

Tile
----

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``cfg_capture``
     - in
     - 1
     - pulse one cycle after run start, the tile copies the three ``cfg_``
       values
   * - ``cfg_cutoff_sq``, ``cfg_alpha``, ``cfg_ewald_k``
     - in
     - 32, 16, 16
     - run configuration
   * - ``atom_valid``, ``atom_ready``
     - in, out
     - 1
     - record handshake
   * - ``atom_kind``
     - in
     - 2
     - HOME 0, NEIGHBOR 1, FLUSH 2
   * - ``atom_entry``
     - in
     - 4
     - home entry of a HOME record
   * - ``atom_pairs``
     - in
     - 5
     - pair count of a NEIGHBOR record, 0 to 16
   * - ``atom_slot``, ``atom_x``, ``atom_y``, ``atom_z``, ``atom_q``
     - in
     - 11, 24, 24, 24, 16
     - atom fields
   * - ``force_valid``, ``force_ready``
     - out, in
     - 1
     - return handshake
   * - ``force_slot``, ``force_fx``, ``force_fy``, ``force_fz``
     - out
     - 11, 24, 24, 24
     - return record
   * - ``idle``
     - out
     - 1
     - nothing held, in flight or stored

The tile registers ``rst_n`` once at its boundary, so that the reset tree
inside has a whole cycle. ``atom_ready`` comes from a flop in front of a
queue of two records, and ``force_valid`` and the return record come from the
return FIFO's output register. ``cfg_capture`` and the ``cfg_`` values come
from the top's register under the tile's column, so ``cfg_capture`` is the
top's ``run_start`` one cycle late.

Tile port budgets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Outside the tile, every input and output
     - Driver and load
   * - Functional
     - 400 ps max, 0 min
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - Shift
     - 2.0 ns max, 0 min
     - as functional

The budget is taken from the tile's mean clock arrival. Of the 709 ps period,
400 ps outside and 20 ps of uncertainty leave 289 ps inside the tile. That is
enough because every output comes straight from a flop and every input
reaches a flop through at most a few gates (``force_ready`` passes the return
FIFO's pop and the credit count). The inside of a port path is therefore one
register and a buffered wire of at most about 150 um, the tile's height. The
400 ps outside covers the top's wire from its register in the band under the
tile column, which is balanced to the tile's flops. The minimum of 0 makes the
tile meet hold at its ports on its own paths.

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Action
   * - HOME
     - Writes entry ``atom_entry`` with the slot, coordinates and charge
       (Write B). The write happens in the cycle in which the last pair that
       reads the entry issues, or at once when no pair still to issue reads
       it.
   * - NEIGHBOR
     - Pairs the atom with entries 0 to ``atom_pairs - 1``, one pair every
       other cycle. Its share, the sum of ``-F`` over its pairs, returns once
       after its last pair has updated. A record with ``atom_pairs`` = 0 is
       dropped without a return.
   * - FLUSH
     - After every earlier pair has updated, steps through entries 0 to 15
       (Read C), returns the partial force of every valid entry and clears
       its valid bit.
   * - 3
     - Dropped. The RTL asserts that it never arrives.

Records are handled in order. The next NEIGHBOR record is loaded in the cycle
after the last pair of the current one issues, so a run of neighbor atoms
issues with no gap. HOME records of a new batch follow the issue of the old
neighbor atom's pairs entry by entry. When the new batch has more atoms than
that neighbor atom had pairs, each extra atom costs one cycle.

Home register file
~~~~~~~~~~~~~~~~~~

``rse_home_rf`` holds 16 entries in flip-flops beside the first multipliers.
It has no latch array and no timing exception on its paths. Each entry has two
clock gates, one for the atom fields and one for the force group, which makes
32 in all.

.. list-table::
   :header-rows: 1

   * - Entry field
     - Bits
     - Written by
   * - Atom slot, x, y, z, charge
     - 11 + 72 + 16
     - Write B
   * - Owner slot
     - 11
     - Write A
   * - Partial force, three axes
     - 72
     - Write A
   * - Valid
     - 1
     - Write A, Read C, reset

That is 183 bits per entry and 2,928 flops in all. With the 84 flops of the
Read B register, the first synthesis counts 3,012 flops, 5,558 cells and
1,210.8 um2 for the register file.

.. list-table:: Ports and slack
   :header-rows: 1

   * - Port
     - Use
     - Synthesis (ps)
     - Routed (ps)
   * - Read A
     - atom fields of home atom ``i`` at pair issue, registered before the
       first stage
     - +509
     - +387.6
   * - Read B
     - owner, valid and partial force of ``i``, registered in the cycle
       before the update
     - +495
     - +377.4
   * - Read C
     - partial force of an entry at FLUSH
     - +81
     - +315.4
   * - Write A
     - owner, valid and partial force of ``i`` at the update
     - -16
     - +26.4
   * - Write B
     - atom fields of a new home atom
     - +19
     - +257.6

The synthesis column is the estimate before repair, with ideal clocks and
wire loads from fan-out. The routed column is the worst setup slack at SS
of the paths into or out of each port's registers on the routed tile of
release 1.4 (layout-r14-1), with the extracted parasitics and the propagated
clock, as ``make tile-regfile`` reports it. On that tile the register file
holds 5,533 cells, 3,012 of them flops, in 1,425.6 um2. Write A, the update's
read-add-write, is the tile's critical port.

Each pair carries the slot of its home atom down the pipeline. At the update
stage, entry ``k`` is updated as follows:

* When the entry is valid and its owner equals the pair's home slot, ``F`` is
  added to the partial force.
* Otherwise, a valid entry first emits its owner and partial force as a
  return. The owner then becomes the pair's home slot, the partial force
  becomes ``F`` and the entry is marked valid.

The owner compare replaces a generation bit, which cannot tell a home atom
from the one two batches earlier (see the design review, DR-2 and DR-17).
Because the atom fields and the owner are separate, a new home atom can be
written through Write B while pairs of the old one are still in flight, and
the home-cell switch needs no drain bubble. Reset clears every valid bit.

The partial-force update, with its bypass, must complete in one cycle. The
update adds ``F`` to the value read through Read B and writes the sum through
Write A, and the add and the write both fall in the update cycle. Read B is
registered one cycle early, from the entry number at the head of the pair
FIFO (see below), and has no bypass path. None is needed. Pairs issue at most
every other cycle and all take the same 50 cycles, so Write A never happens in
two consecutive cycles, and the previous update is already in the entry when
the next one reads it. The RTL asserts that spacing, and that
each Write A goes to the entry that Read B read in the cycle before.

Returns and issue credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The update stage can produce two returns in one cycle (an emitted home force
and a finished neighbor atom). It holds them in two registers and writes the
home return into the return FIFO first, one write a cycle. Updates come at
least two cycles apart, and the drain at FLUSH starts only after the last
update, so both registers are free again before the next update can fill
them. The RTL asserts that no pending return is overwritten. The FIFO holds 32
returns plus its output register, which gives 33 credits.

A pair issues only when the free credits cover its reservation, which is:

* one credit when its entry has been written by a HOME record since that
  entry's last issue, because its update may emit the older owner's force,
* one more when it is the last pair of its neighbor atom.

The update gives back the credits that it reserved and did not use. A drain
step on a valid entry reserves one credit. A credit is freed when its return
leaves the tile on ``force_``. A return held off by ``force_ready`` therefore
never stalls the update stage.

The entry, home slot, neighbor slot and credit flag of each pair travel in a
pair FIFO of 25 entries beside the pipeline, enough for the 25 pairs that can
be in flight over 50 cycles. The pipeline's own tag carries only the
last-pair flag.

The neighbor accumulator sums ``-F`` of the current neighbor atom, whose pairs
reach the update stage in order. It restarts on the pair with entry 0 and
hands the sum and the atom's slot to the return registers after the last
pair.

``idle`` is registered. It is high when no record is held or being taken, no
pair is in flight, no return is pending or in the FIFO and no entry is valid.
It falls in the cycle after a record is taken and stays low until the FLUSH
has drained the tile.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``rse_axi_regs``
     - AXI4-Lite slave in the AXI domain, start request, status
   * - ``rse_core_ctrl``
     - core ready level, configuration check and copy, run start, end of
       compute, counters, clear sweep
   * - ``rse_load``, ``rse_unload``
     - atom stream into the atom banks, force stream out of the force banks
   * - ``rse_interconnect``
     - the sequencer and both networks under one boundary
   * - ``rse_sequencer``
     - cell starts, home-batch dispatch, neighbor streams, end-of-run flush
   * - ``rse_atom_network``
     - two atom buses, one per half of the array, with a small queue
       in front of each tile
   * - ``rse_return_network``
     - two return buses, each merging six tiles round-robin, with a
       queue in front of each bank
   * - ``rse_force_bank``
     - read, add and write back, one return every other cycle
   * - ``rse_skid_buffer``
     - registered force stream port
   * - ``rse_sram_256x128``, ``rse_clock_gate``, ``rse_reset_sync``
     - wrappers of the SRAM, the clock gate cell and the reset synchronizer

Slots and banks
~~~~~~~~~~~~~~~

The engine has 2,048 atom slots. Slot ``s`` lives in bank ``s mod 8`` at
address ``s div 8``, in the atom bank and in the force bank of that number.
Every memory is a ``fakeram_256x128`` behind ``rse_sram_256x128``, with one
port and read data registered in the cycle after the access. The contents
are undefined after power-up.

The grid has ``nx``, ``ny`` and ``nz`` from 3 to 8 and at most 128 cells, and
wraps periodically. Each cell holds 0 to 32 atoms, and the counts add up to
at most 2,048.

Sequencer
~~~~~~~~~

At ``run_start`` the sequencer forms the first slot of every cell with a
prefix sum over the counts, two cells a cycle (64 cycles), and notes on the
way which cell sizes occur. Home cells are dispatched largest first, with ties
taken in index order. No sort hardware is needed for that, because the
sequencer scans the grid once for each cell size that occurs, from the
largest down. The first record reaches a tile about 92 cycles after
``run_start``.

A cell is split into batches of up to 16 atoms in slot order, and each batch
goes to one tile. For a batch of ``n`` atoms the sequencer sends:

1. HOME records for its atoms, into entries 0 to ``n - 1``.
2. NEIGHBOR records for its own atoms, where the atom at position ``p``
   within the batch gets ``p`` pairs. The atom at position 0 is not sent.
3. NEIGHBOR records with ``n`` pairs for the atoms of the later batches of
   the same cell.
4. NEIGHBOR records with ``n`` pairs for the atoms of each forward neighbor
   cell, with periodic wrap.

The forward neighbor offsets ``(dx, dy, dz)`` of the half shell are
(1, 0, 0), (-1, 1, 0), (0, 1, 0), (1, 1, 0) and the nine offsets
(dx, dy, 1) with dx and dy from -1 to 1. With at least 3 cells per axis every
offset and its negative reach different cells, so each pair of neighboring
cells is visited once.

A tile gets its next batch while it streams the last neighbor cell of the
current one, so that the switch leaves no gap. Largest-first order keeps the
tail of the run short (DR-5). After a tile's last batch, and also for a tile
that had none, the sequencer sends one FLUSH. ``seq_done`` rises when every
record of the run, each FLUSH included, has been taken by its tile.

End of compute
~~~~~~~~~~~~~~

The run has finished computing in the first cycle in which all of these
hold: ``seq_done``, every tile ``idle``, both networks and every bank queue
empty, and no force bank with a pending write. A tile's ``idle`` alone is not
enough, because its last returns can still be in a network queue. Each
condition is registered beside its unit and once more in the core, so the
core detects the end of compute about three cycles after the last bank write.
It ignores the conditions in the first four cycles of a run, while
``seq_done`` can still show the previous run. The unload starts in the next
cycle, and the first force record is offered about seven cycles after that,
the last of them in the skid buffer of the force stream.

Force banks
~~~~~~~~~~~

Each bank takes one return every other cycle, because the SRAM has one
port. A return passes through read, data, add and write stages, and the reads
and writes of successive returns alternate on the port. The data stage
registers the SRAM's read data before the adder. The add stage adds the low 25
bits of each 40-bit sum to the sign-extended 24-bit component and registers
the carry, and the write stage adds the carry and the sign into the upper 15
bits beside the SRAM. ``ret_ready`` is registered, and a return is taken only
when its read slot and the write slot three cycles later are both free.

A read comes one cycle before the write of the previous return. When both hit
one word, the read data is stale, and the data stage takes the base of the sum
from the pending write instead, so two returns to one slot back to back are
both counted. Every later return reads the written word. The RTL asserts that
no force bank SRAM sees two requests in one cycle, and that the load and the
sequencer never use one atom bank port in the same cycle.

After the core reset ends, a clear sweep writes zero to every force bank word
in 256 cycles, all banks in parallel. The load stream is not ready until the
sweep is done. The unload reads every slot from 0 to ``N - 1`` in order and
writes zero into each word in the cycle after its read, so the banks are
clear for the next run. Consecutive slots lie in different banks, so the
unload sends one record per cycle.

Networks
~~~~~~~~

``rse_interconnect`` holds the sequencer and both networks. Each half of the
array has one atom bus, which reads one atom a cycle from the eight atom
banks for its six tiles. Each bank slice registers the read request before
its SRAM and the read data after it, so that no atom read crosses the band
and the SRAM row in one cycle. The record then passes a column register where
the bus reaches each tile column and waits in a queue of two records in front
of its tile, 7 cycles after the bus granted it. When both buses ask one bank
in the same cycle, one of them waits a cycle, and the priority alternates
after each conflict. A FLUSH record reads no bank. The queue's pops return to
the bus through a register beside the queue.

Each half also has one return bus. It holds one return in front of each of its
six tiles, picks one of them a cycle round-robin, and writes it into the queue
of its force bank. A bank queue has two entries, one for each bus. The bus
registers the queues' full flags before its arbiter, so a flag is one cycle
old, and it treats a bank to which it sent in either of the last two cycles as
full. A bus therefore sends to one bank at most once every 4 cycles, and the
two buses together match the bank's rate of one return every other cycle.
``net_empty`` is exact in every cycle. It is formed from the valid bits and
counts of every stage and queue of both networks, with no path from an input
port.

The four buses need about 800 wires across the centre of the logic band, where
full crossbars would need about 2,300 (DR-12). For the sustained workload the
average demand is about 0.5 atoms and 0.5 returns per cycle in all. Runs
with very small cells need more atom records per pair than the buses carry,
so they run below the peak, with the same results.

Control and counters
~~~~~~~~~~~~~~~~~~~~

Start, done and configuration cross between ``axi_clk`` and ``clk`` as timed
synchronous paths. Every control signal that crosses is a level held until
the other side acknowledges it, because the AXI domain samples every other
core edge and the core sees each AXI level on two edges. A one-cycle pulse
never crosses. The configuration registers cannot change from a start request
to the end of its run, so the core copies them without a handshake.

Start is a four-phase handshake between a request level from the AXI side
and an acknowledge level from the core, which carries a taken flag. The
request falls after the acknowledge, and the acknowledge after the request.
Completion is a second four-phase handshake, with a done request from the
core and an acknowledge from the AXI side.

* A write of 1 to START raises the request level, also when it takes effect
  in the cycle in which the previous request settles.
* The core refuses the request at once unless it is idle, which means out of
  reset, clear sweep finished, and no run, unload or completion in progress.
* An idle core stops the load and checks and copies the configuration in 36
  cycles, four cells a cycle. It then refuses the request if the
  configuration is invalid, and the load goes on, or takes it. A taken
  request pulses ``run_start``. The run configuration and ``run_start`` are
  registered once under each tile column, and that register drives the
  column's ``cfg_`` values and ``cfg_capture``.
* The core holds its busy level from the take to the end of the unload, and
  then its done request until the AXI side acknowledges it.
* The AXI side marks a run as its own when it sees it taken. It sets DONE on
  the done request of its own run, and ABORTED when the busy level and the
  done request of its own run are both low before a done request was seen.
  Only a core reset can cause that, so a core reset before DONE is visible
  shows as ABORTED.
* An AXI reset clears the mark, so a run taken before an AXI reset finishes,
  and its done request is acknowledged, without setting DONE.

A START that is pending when a core reset takes hold stays pending through the
reset. The core refuses it once the reset ends, because it is then in its
clear sweep.

PAIRS, CYCLES and LOADED count in the core domain and are read through the
register block. PAIRS copies the sequencer's count, the sum of ``atom_pairs``
over the NEIGHBOR records taken by the atom network. The upper 20 bits of that
count take the carry of the lower 12 one cycle late, to keep the adder short.
The sequencer registers the combined count only in cycles with no carry
pending, because the combined value then reads 4,096 low. The core does not
copy the count in the cycle of ``run_start``, in which the sequencer still
shows the previous run. A read during a run therefore returns a count that
was really reached, at most four cycles behind the records, and the final
value is exact. CYCLES counts the cycles from ``run_start`` to the cycle that
detects the end of compute, both included. Both are cleared when a start is
taken and hold their values from the end of compute. LOADED counts the atom
records taken on the stream since the core reset or since the last start was
taken.

Register stages
~~~~~~~~~~~~~~~

The first placement of the top (top-place-1) failed on wires of 300 to
750 um between the band, the SRAM row, the tile array and the ports. The
stages below break those paths. The same trial flow gives WNS -199.6 ps on
the RTL before them and +47.8 ps with them (top-place-2). No result changes,
and only the latencies in the right-hand column move.

.. list-table::
   :header-rows: 1

   * - Path
     - Stage
     - Effect
   * - Atom stream to atom banks
     - port registers on ``atom_in_valid``, ``atom_in_data`` and the ready
       flop, then one band register for each half of the SRAM row
     - a record reaches its bank one cycle later
   * - Atom bank reads
     - read request and read data registered in each bank slice
     - records reach a tile queue 7 cycles after the grant, the first about
       92 cycles after ``run_start``
   * - Configuration to the tiles
     - one register for each tile column
     - ``cfg_capture`` is ``run_start`` one cycle late
   * - Return buses to bank queues
     - bank queues' full flags registered in each bus
     - a bus sends to one bank at most once every 4 cycles
   * - Force bank read, add and write
     - SRAM read data registered, 40-bit add split after the low 25 bits
       with a registered carry
     - still one return every other cycle
   * - Force stream
     - skid buffer of two records beside the pins
     - first force record one cycle later
   * - End-of-compute conditions
     - tile, bank and network flags registered beside their units
     - CYCLES and the unload start one cycle later
   * - Scan ports
     - one register beside each ``scan_in`` and each ``scan_out`` pin
     - every chain two flops longer than its stitched flops

Throughput
~~~~~~~~~~

The throughput figure is PAIRS divided by CYCLES. The sustained bench run
prints it as ``FIGURE pairs_per_cycle``, and the top's limits hold it to at
least 5.4, which is 90% of the peak of 6. The sustained workload fills an
8 x 4 x 4 grid, 128 cells, with 12 to 16 atoms a cell.

The bench's workload run at commit cb28f8f, with the real tiles, gives 5.762
pairs per cycle (332,279 pairs in 57,663 cycles). The sequencer's unit bench,
with a behavioural tile in place of ``rse_tile``, gives 5.732 after the
register stages (``seq_sustained``). A dispatch model of the sequencer over 20
such fills gives 5.744 at worst and 5.753 on average.

.. list-table::
   :header-rows: 1

   * - Loss against the peak of 6
     - Budget
     - Measured or modelled
   * - Tail of the last cells
     - 3%
     - about 2.8% in the dispatch model
   * - Bus and bank conflicts, batch switches
     - 2%
     - about 1.1% in the dispatch model
   * - Start-up and the final flush
     - 1%
     - about 1.7% in the workload run
   * - Total
     - 6%
     - 4.0% in the workload run

Start-up and the final flush take about 1,000 cycles of the workload run,
about 1.7% of its 57,663 cycles, which is a known shortfall against the
budget of 1%. The dispatch model's 0.3% for start-up and the flush
understates it. The total loss stays within the budget of 6%, so the target
of 5.4 is met.

No upper bound on CYCLES is given for a run, so a host that sets a time-out
on a run must choose the limit itself. The engine bench pins CYCLES for
several of its cases, for example 1,097 for the ``hub_star`` case with 114
pairs.

The 11 runs of the bench take 20 to 25 s together in the sign-off
command's bench check, within the 40 seconds allowed, so the sustained grid
stays 8 x 4 x 4 (DR-15). The figure rises with the load on the machine, and
the Verification section gives the runs.

Resets
------

``rst_n`` and ``axi_rst_n`` each pass through their own ``rse_reset_sync``,
two flops in their own clock domain. Every other flop uses the synchronized
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
Datapath registers have no reset. Valid bits and control state do. No flop
with a reset sits behind a clock gate. The gates drive only data registers
(register-file entries, FIFO storage and the run copy of the configuration),
so a gate needs no override during reset. The top retimes each tile's reset
with one flop beside the tile, and the tile registers it once more at its
boundary, so the tiles enter and leave reset two cycles after the rest of the
core. The load path's port registers, record count and bank write enables
take the core reset three cycles late, from three more flops. A record taken
on the edge on which the reset drops ``atom_in_ready`` is written to its bank
three edges later, so it still reaches its slot.

Each reset must be held low for at least 16 cycles of its own clock. That
covers the two synchronizer stages, any reset pipeline (the interface allows
8 cycles for a reset to take hold), and at least one sample of every crossing
level by the other domain, which needs two core cycles.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect inside
   * - ``rst_n``
     - Clears the tiles' valid bits, pipeline valids, FIFOs, pending
       returns and credits, the sequencer, both networks and their queues,
       the force bank units, load and unload, the counters, the run state,
       the start acknowledge and the done request. After release, the clear
       sweep runs for 256 cycles. Atom bank contents are kept. The AXI domain
       keeps its registers and sets ABORTED for a run of its own whose busy
       level and done request fall with the reset. A START still pending
       when the reset ends is refused with ERROR.
   * - ``axi_rst_n``
     - Clears the registers, the W1C bits and the request level. The core
       sees the request fall. A run already taken goes on, and the AXI side
       reports neither DONE nor ABORTED for it, because it no longer knows of
       it.

The outcome of each reset at the ports, and of requests that meet a reset,
is given in the interface description, sections Resets and Collisions.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Source
   * - ``clk``
     - 709 ps
     - 20 ps
     - 10 ps
     - port ``clk``
   * - ``axi_clk``
     - 1,418 ps
     - 40 ps
     - 10 ps
     - port ``axi_clk``, generated from ``clk`` divided by 2
   * - both, shift mode
     - 10 ns
     - as above
     - 10 ps
     - tester clock on both ports

``axi_clk`` is created as a generated clock of ``clk`` with a division by 2
on its own port, and its rising edges align with every other ``clk`` edge.
Every path between the two clocks is timed, and no clocks are asynchronous.
In shift mode ``axi_clk`` is created on its port at 10 ns, because a divided
clock would be 20 ns.

Ports are driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF. In functional
mode the streams have 284 ps outside the block and AXI4-Lite with ``irq`` has
710 ps. Every other port takes the streams' 284 ps, except the reset inputs
behind their synchronizers. In shift mode every port has 2.0 ns outside the
block.

Both clock pins enter in the central gap of the south edge. Each clock's
tree starts at the centre of the logic band and runs over placed trunk
buffers in the band and the channels, with a bound on its skew.

Insertion delay is at most 650 ps from the block pin to every flop and SRAM,
and skew at most 120 ps across the hierarchy. Both are read on the nominal
arrival, midway between the early and the late arrival under the 5% OCV
derates, which is how the sign-off command reads clock latency. The late
arrival lies about 35 to 40 ps above it at SS. The tile's own tree is held to
at most 250 ps. As routed in release 1.1 (layout-r11-1), it reaches the
tile's flops 164.0 to 200.9 ps after the tile's clock pin at SS, 182.8 ps on
average, with 36.9 ps of skew, through 145 clock gates. Release 1.0's tree
took 159.8 to 197.2 ps through 88 gates. Its worst clock slew is 57.6 ps,
against the 60 ps that the tile's SDC sets on clock paths. The SRAM clock pins and the top's own flops are balanced
to the tiles' flops. The ``axi_clk`` tree gets a placed delay trunk sized to
the measured ``clk`` arrival, so that the registers on both sides of every
crossing lie within 120 ps of each other (DR-6).

Port registers have a lower limit as well. The neighboring units on the
chip's clock spine are balanced to 650 ps, so a port register on a much
earlier tree launches too soon for their hold checks. A tree at 480 ps fails
hold at ``force_out`` by about 120 ps. Every register on a port path must
therefore lie between 600 and 650 ps at SS, and the project's clock latency
check holds the layout to that window. With release 1.4's tile tree as
routed (177.2 to 225.1 ps), the top must bring ``clk`` to every tile's clock
pin at about 410 to 435 ps at SS, so that the tiles' flops and the top's
port registers balanced to them land in that window.

As routed in release 1.2 (layout-r12-1), ``clk`` reaches the tiles' clock
pins at 424.5 to 441.3 ps by the tree repair's estimate, and the flat timing
of the whole block puts every flop and SRAM 567.0 to 633.6 ps from the pin
at SS, with 66.5 ps of skew. Inside the tile the flops lie 176.1 to 206.8 ps
after its clock pin (164.0 to 200.9 ps in release 1.1), so the 46 new clock
gates add about 6 ps, and the latest flop of the block moved from 628.7 to
633.6 ps. The ``axi_clk`` registers lie at 597.7 to 630.3 ps, and the
registers on the two sides of every crossing lie within 48.3 ps of each
other. The port registers, every register on a path from an input or to an
output, lie at 603.3 to 630.3 ps.
In release 1.4 (layout-r14-1) the tile's own tree reaches its flops 177.2
to 225.1 ps after its clock pin, with its worst slew 55.5 ps. The tree
builder left the register file's 16 force gates driving their branches at
up to 62.8 ps from ICGx1 cells, so the tile's clock repair makes a gate
whose output is over 45 ps by its estimate an ICGx2. The top brings
``clk`` to the tiles' pins at 415.4 to 429.4 ps in its own extracted
timing. Every flop and SRAM of the block lies 567.0 to 636.9 ps from the
pin at SS, with 70.0 ps of skew, the ``axi_clk`` registers at 602.4 to
628.9 ps, the registers on the two sides of every crossing within 40.4 ps
of each other, and the port registers at 602.9 to 628.9 ps. A tile pin
window of 430 to 450 ps would have put the latest tile flop past 650 ps
(DR-57); the tree's repair reads the tile's latency from its view and aims
the pins at the flops' window instead.
Arrivals are read midway between the early and the late arrival. The tree's
repair loads both corners, so it reads the late arrival over 1.05 instead,
which runs about 10 ps later, and it lifts every port register under 612 ps
by that reading. It lifts them again after it has sharpened the clock
edges, because a buffer made stronger there speeds a lifted branch. Where
its strongest buffer drives several pins too slowly, it splits the net in
two, each half driven by a strongest buffer amid its pins.

Floorplan
---------

The outline is set by the tile's measured size and by ``TILES`` in the RTL
package. The tile is floorplanned at 68% utilization of its scan-swapped
netlist (9,213 um2), which gives a core of about 13,550 um2. Its proportion
follows from the logic band that the top needs (see `Band count`_): in
release 1.3 the tile is 100.44 x 140.13 um, a core of 1,820 sites by 511
rows, narrower and taller than release 1.2's 103.518 x 135.81 um. The top's
floorplan reads the tile's size from its LEF and the count of tiles from
``TILES``, stops unless the netlist holds that many tiles, and derives the
sizes below, which its floorplan check compares with the placed and routed
top.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Tile
     - 100.44 x 140.13 um
     - 68.0% utilization at the floorplan
   * - Tile array
     - 652.44 x 290.26 um
     - ``TILES`` / 2 columns 110.40 um apart (the tile and a channel of
       9.96 um, a whole number of M5 tracks), two rows with a 10 um
       channel
   * - SRAM
     - 16.72 x 84.0 um
     - ``fakeram_256x128``, pins on its left edge on M4
   * - Bank slice
     - 48.44 x 84.0 um
     - atom bank (MY), channel of 15 um, force bank (R0)
   * - Slice rows
     - four slices 83.95 um apart in each half
     - each half spans 300.29 um west or east of a central gap of 72 um
   * - Outline
     - 674.73 x 449.82 um (303,507 um2)
     - the array's width with 10 um side margins and the 1.08 um core inset,
       rounded up to the 0.81 um grid, height at 3:2
   * - Logic band
     - 65.84 um
     - 449.82 less the core inset (2 x 1.08), the north margin (5.4), the
       array (290.26), the SRAM row (84.0) and the macro halo on both
       sides (2 x 1.08), at least 65.8 um

The band is measured from the SRAM row's top and its halo to the array's
bottom less its halo. The outline script computes it that way and widens the
die until the band reaches the minimum of 65.8 um in the top's settings
(``BAND_MIN``), and the floorplan check measures the placed and routed top
the same way and fails a lower band. Release 1.2's band was 86.90 um by this
measure. The SRAMs stand on the first row at y = 1.104 um, so the placed
band reads about 0.02 um less than the outline's figure (65.82 um).

Release 1.0's tile of 116.424 x 152.82 um gave an outline of 771.12 x
514.08 um (396,417 um2), release 1.1's tile of 103.95 x 136.35 um one of
695.79 x 463.86 um (322,749 um2), which is the locked outline goal, and
release 1.2's tile one of 693.36 x 462.24 um (320,498 um2). The die of
release 1.3 is 5.3% smaller than release 1.2's, and the top's sign-off
configuration holds it to at most 303,600 um2 as the project's own goal.
The aim was at most 293,000 um2, which needs a band of about 52 um. That
band overflowed its trial route at the busiest cut whatever the regions
(see `Choice of the band`_), so the aim is missed.
``TILES`` must be even, from 6 to 16, because the RTL splits the tiles into
two halves on their own buses. Tiles fill the columns in pairs from west to
east, south row first, so the first half lies west of the second.

The tiles form one array of two rows at the north, all in R0, with their
signal pins on the south edge. A tile has 282 signal pins, which take about
54 um of its south edge on M5 at four tracks (192 nm) apart, so any tile
wider than about 60 um holds them. The home register file lies near the
tile's south edge beside the distance and first multiply stages, so its wide
read ports travel a short way.

The logic band runs east to west under the array. It holds the sequencer,
both networks and a pipeline register stage for each tile column. Top routes
reach the north row of tiles on M7 over the south row and drop into the
channel between the rows.

The 16 SRAMs stand along the south edge as eight bank slices. In each slice
the atom bank is mirrored (MY), so that its pins face the force bank's pins
across the channel. The channel holds that bank's read, add and write logic
and the hold buffers of its pins. The central gap holds the register block and
the clock and reset entry.

Band count
~~~~~~~~~~

The band's minimum comes from a count of the release 1.2 top as routed
(layout-r12-1), which ``make top-band-count`` repeats on any routed top. It
counts the routed nets that cross each vertical cut of the band and of the
SRAM row, every 10 um, against the horizontal tracks there, and each unit's
cells by where they stand. The router plans with 0.75 of each layer's tracks.
The figures below are those of run band-r12-1. The count leaves out
vertical demand and pin access, which the trial route judges.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 top (band 86.90 um)
   * - Busiest vertical cut
     - x = 266 um, 45 um west of the central gap over the atom SRAM of
       slice 3: 2,087 nets in the band and 401 on M6 over the SRAM row,
       2,488 together
   * - Horizontal tracks in the band
     - 4,898 clear of the M2 followpins and the M6 straps over 86.88 um:
       per um of band M2 22.2, M4 20.8 and M6 13.3, together 56.4, or 42.29
       at the router's 0.75
   * - Horizontal tracks over an SRAM
     - M6 alone, 835 over the 84 um row at 0.75
   * - Busiest cut's use
     - 0.57 of the band's planned tracks, 0.55 with the SRAM row's
   * - Top cells
     - 90,269 cells, 12,876 um2, with 878 um2 of hold buffers, 1,512 um2 of
       repair buffers and 194 um2 of clock buffers
   * - Where they stand
     - 8,683 um2 in the band, 2,503 in the bank channels, 1,025 in the
       central gap, 150 in the SRAM row between slices, 515 in the tile
       channels
   * - Band fill
     - 0.147 with taps against the placement density of 0.45; all the top's
       cells over the band alone would fill 0.214
   * - Stream pins
     - 260 on M4 over 60.86 um of the west edge
   * - Clock tree
     - 1,110 buffers: 642 in the band, 142 in the bank channels, 96 in the
       central gap, 187 in the tile channels and 43 in the SRAM row

The nets that cross a cut follow the units' order along the band, not its
height, so a lower band carries the same nets at the busiest cut on fewer
tracks. The band's own 2,087 nets there need 2,087 / 0.75 / 42.29 = 65.8 um
of band at 75% of its planned tracks, which is the band's minimum. Counted
together with the 401 nets on M6 over the SRAM row, the cut would need only
58.7 um, but the trials below ran over or kept too little setup margin at
bands that the pooled count allowed: 51.26 um (96% of the band's own
tracks) and 62.06 um (80%). The 260 stream pins take 49.9 um of M4 at the
pin script's spacing of four tracks, which the minimum band holds with
about 16 um to spare. The band's cells fill about 0.20 of a band of 65.8 um
(8,830 um2 in 44,282 um2 at 65.84 um), well under the placement density,
and the unit regions stack to 56.2 um (see `Unit regions`_). The clock root
stays at the south centre pin and its trunks in the band and the channels,
which the narrower die shortens.

Unit regions
~~~~~~~~~~~~

Global placement holds the units whose wires need it in regions of the band
and frees them after it. Each region is sized from its unit's cell area at
the floorplan and from the band, every height rounded up to whole rows of
0.27 um except the unload strip's, which is rounded to the nearest row.
Heights in the band count from its floor, the SRAM row's top and halo. The
floorplan stops with a message when a region's cells would fill it past
its own fill below, when the buses and the middle column strips together
pass 0.30 in the room they share, or when the band is lower than the
regions stack. Cells of other units keep out of a region during global
placement.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Size
     - At the 65.84 um band
   * - Bank channel, one a bank
     - 400 um2
     - the channel between the two SRAMs less both halos (12.84 um), from
       the SRAMs' foot up into the band by (largest bank / 0.30 - channel
       room in the SRAM row) / 12.84
     - 12.84 x 103.96 um, 18.90 um into the band, fill 0.30
   * - Unload strip
     - 171 um2
     - the core's width over the bank channels' tops, 0.23 of the band
     - 672.57 x 15.12 um, fill 0.017
   * - Buses
     - 428 um2
     - the central gap's width from the unload strip to the band's top,
       at least its cells / 0.30 / 72 um high (19.98 um)
     - 72.0 x 31.82 um, fill 0.19
   * - Column strips, one a column
     - 288 um2
     - the tile's width under the array, largest column / 0.13 / tile width
       high
     - 100.44 x 22.14 um, fill 0.13
   * - Register block
     - 870 um2
     - the central gap less its halos, from the core's foot to the SRAMs'
       top
     - 69.84 x 84.02 um, fill 0.15

The fills are those at which release 1.2's regions routed. The bank
channels held 0.28, and 0.30 is used for them and for the buses' least
height. The column strips' registers drive the tiles' pins above them: at
0.30 the trial route ran over at the pins, and they keep release 1.2's 0.13.
The unload strip is not sized by its cells, because it spreads the
selection of each bank's 120 bits along the band: sized at 0.30 it was one
row high, and the unload's paths missed by 686 ps, while 0.23 of a 51.26 um
band (11.88 um) met timing. It is the band's largest keep-out for its cells,
and a lower share is untried.

The strips of columns 2 and 3 reach 31.0 um over each side of the central
gap, where they and the buses share the band's top. Their joint room of
5,365 um2 holds the buses' and both strips' 1,003 um2 at a fill of 0.187.
The stack over the central gap is the bank channels' rise, the unload
strip and the taller of the buses' least height and the column strips,
56.2 um at the chosen band.

Choice of the band
~~~~~~~~~~~~~~~~~~

The trial global route of the placed top judged each band (run
trial-r13-1). A band of 51.26 um (tile 98.28 x 143.10 um, die 291,960 um2)
used 84% of the planned tracks at the busiest cut, and every region layout
tried there ran 74 to 2,891 gcell edges over, most of them in the gcell
columns at that cut. Bands of 62.06 um (tile 99.90 x 140.94 um, die
300,599 um2) and 65.84 um (die 303,507 um2) ran 47 and 55 edges over with
the column strips at 0.30, and 17 and 7 with them at 0.13, one track over
each in scattered gcells at region edges and SRAM edges. At 62.06 um the
routed setup margin was 14.7 ps, under the 15 ps that the trial must keep,
so release 1.3 takes the band of 65.84 um, where the trial route keeps
55.6 ps of setup margin at SS and, after its hold repair, +0.3 ps of hold
at FF. Its 7 edges over capacity stay open in signoff/pending
(``top_groute_overflow``): the band's height does not remove them, since
release 1.2's band of 86.90 um kept 9.

.. list-table:: Pins
   :header-rows: 1

   * - Pins
     - Edge
   * - ``atom_in_*``, ``force_out_*``
     - west, beside the band
   * - ``s_axi_*``, ``irq``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - south, in the central gap
   * - ``scan_*``
     - north

The 260 stream pins lie on the west edge within the band's height, on M4
or M6, at least four tracks apart (192 nm on M4), so that M4 alone holds
them in 49.9 um. The pin placer spreads them over the band, and the
floorplan check holds them to the west edge.

Tile as routed
~~~~~~~~~~~~~~

The release 1.4 tile was taken through clock tree, routing and GDS in
layout-r14-1. Its clock tree is given under `Clocking`_.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (layout-r13-1)
     - Release 1.4 (layout-r14-1)
   * - Outline
     - 100.44 x 140.13 um
     - 100.44 x 140.13 um
   * - Setup slack after routing, SS
     - +22.1 ps
     - +17.6 ps
   * - Hold slack after routing, FF
     - +5.0 ps
     - +4.7 ps
   * - Cells
     - 59,551
     - 61,385
   * - Flops
     - 12,596
     - 12,596
   * - Clock gates
     - 191
     - 191, of which 16 ICGx2
   * - Cell area
     - 9,883 um2 in the 13,560 um2 core (73.3%)
     - 10,017 um2 in the 13,560 um2 core (74.3%)
   * - SLVT cells
     - 30.0%
     - 30.0%
   * - Clock and hold buffers
     - 843 and 2,205
     - 819 and 2,499
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Scan chains
     - 8, of 1,574 or 1,575 flops
     - 8, of 1,574 or 1,575 flops

The utilization grows from 70.5% at placement to 74.3% with the clock tree,
timing repair and the hold buffers. Every data port keeps a buffer of its
own between the port and its logic through the repairs, which sign-off's
port check requires.

Routing and power
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - Tile
     - M1 to M6
     - straps up to M6, which are the tile's power pins
   * - Top
     - M1 to M7
     - followpin rails on M1 and M2, straps on M5, M6 and M7, M5 straps
       across the SRAMs' M4 supply pins, mesh on M8 and M9

The top joins the tiles' M6 power pins from M7. The mesh is fed at modelled
bump sites of each rail 43.2 um apart, with the two rails offset by half a
step (DR-14). The top's placement check writes the sites from the placed M9
straps and fails unless the sign-off configuration lists the same ones (160
VDD and 160 VSS sites on the outline of releases 1.3 and 1.4, 176 and 160
on release 1.2's). Static IR drop is at most
2% per rail, split as 0.5% inside a tile and 1.5% in the top, because the drops of the
two levels add. Each SRAM is counted at 3 mW in the drop analysis, on top
of the power that its own typical view gives among the top's cells (about
3.95 mW on the workload), so the block's power counts each SRAM twice
over. LVT is the main threshold
flavor, and SLVT stays under 32% of cells at each level.

Test
----

Every flop other than the scan port registers sits on a chain. The tile
stitches its own 8 chains, and the top stitches its own flops into 8 ``clk``
chains of 1,932 or 1,933 flops and 2 ``axi_clk`` chains of 613 or 614
(layout-r11-1)
and links every tile chain to its own ``scan_in`` and ``scan_out`` bit. That
makes ``8 TILES + 10`` chains, numbered as in the interface description,
section Scan, which also gives their lengths. No chain mixes clocks, no chain
holds more than about 2,000 stitched flops, and no chain ends on a
synchronizer's first stage.

Every chain has one register beside its ``scan_in`` pin and one beside its
``scan_out`` pin, on the clock of the chain, and the stitched flops lie
between them. The scan pins sit on the north edge, about 400 um from the
band, and functional mode times them with the streams' 284 ps. Without the
registers, the top's chains failed by up to 314 ps in functional mode
(top-place-1).

Every clock gate is an ICG behind ``rse_clock_gate`` (an ICGx1, or an ICGx2
where the tile's clock repair strengthens it), and its test enable is
``scan_en``, so the gates are open during shift. In shift mode ``scan_en`` is
1 and both clock pins run at 10 ns.

Hand-off views
--------------

The timing models of both levels must bound the timed layout. Each model is
timed under the hand-off constraints of each mode and corner, as the level
above times it, and compared with the layout timed flat: the top's model at
the top's ports, the tile's model at the pins of every tile instance inside
the routed top. At every port or pin, arc (setup, hold, latest and earliest
clock to output), corner and mode, the model may show at most 1 ps more
slack than the layout, and at most 5% of the arc or 20 ps less, whichever is
larger. Where the arc's size is not known from the constraints, as at the
tile's pins, 20 ps applies. An extracted model that misses the bar has its
arcs set from the timed figures, and says so in its header.

The hand-off constraints hold plain SDC commands and object queries only.
They source no file, define no procedure and use no variable, so that they
read alike in any STA, and every port slack under them equals the slack
under the project's constraints to 0.01 ps.

Verification
------------

The sign-off command draws 30 mutants of each level's RTL and runs every
bench against each. The engine bench compares every force record with the
model bit for bit, and it also checks the exact CYCLES of each dedicated run
against the frozen RTL, because the force sums do not depend on the order in
which returns reach the banks. A change of arbitration shows only there. A
pinned figure one cycle off fails its run. The tile's own bench holds the
return path off until the return FIFO is full and then wants 34 returns
within 64 cycles.

The engine bench drives every input on the falling ``clk`` edge and reads the
outputs after a zero delay in the same time step, once every process that the
edge woke has driven. The read is exact because each output of the top comes
from its registers. A read later in the low phase gave the simulator a third
time step in every cycle. Sign-off allows 40 s for the 11 runs together, and
a time-out fails the release, so you should compare its figure
(``rtl_simulation_s`` in the bench check's report) against that limit after
any change to the bench. The figure moves with the load on the machine. The
table gives the tile's and the top's bench checks, each run on the bench
with its read a quarter of the low phase after the edge and then with the
zero-delay read, back to back. The same change cuts the instructions of the
``collisions`` and ``hotspot`` runs by about 17% (callgrind). No pinned CYCLES
figure moved, and every run prints what it printed before.

.. list-table::
   :header-rows: 1

   * - Bench check
     - Load average
     - Late read
     - Zero-delay read
   * - tile
     - 2.4
     - 23.3 s (so-tile-bench-before)
     - 22.2 s (so-tile-bench-after)
   * - top
     - 3.2
     - 25.3 s (so-top-bench-before)
     - 20.1 s (so-top-bench-after)
   * - tile
     - 20 to 24
     - 27.2 s (so-tile-bench-base2)
     - 22.2 s (so-tile-bench-new2)
   * - top
     - 18 to 24
     - 28.2 s (so-top-bench-base)
     - 24.3 s (so-top-bench-new)

The draw follows the RTL, so each release draws other mutants where its
RTL's text changed. On release 1.2's RTL, before layout, the tile's check
caught 28 of its 30 mutants and 18 of the 20 in control logic, 26 and 17 by
the engine bench alone, which is what a release counts against bars of 26
and 14 (mut-tile-12). No mutant on a live enable was drawn, at either level,
so no new proof was needed. The two new survivors of the tile are data
mutants that the live bits' edits moved into the draw: the sticky bit of
``s = m y`` held at 1, which changes only an exact tie of ``s``, and M12's
carry row of ``g`` dropped from the low half of ``w``, which changes ``w``
only where the row moves its rounding. The engine bench's case ``rows``
holds three pairs on even ties of ``s`` and four where the row moves ``w``,
found with the model and each checked to change its force under the
mutated arithmetic, and ``make test-rows-fails`` sees both patched copies
fail it. With that case the tile's check catches all 30 and 18 of 20, 28 and
17 by the engine bench alone (signoff-r12-1). The top's draw (mut-top-12)
leaves release 1.1's top 7 and top 26 (now top 6 and top 27), proved as
before, and one new survivor in control logic: the neighbor accumulator of a
tile loading in every cycle (top 98). Release 1.2 clears the pipeline's
force in every cycle without a valid pair, so those extra loads change the
sum only when an inside entry-0 pair is followed by an empty pipeline before
the neighbor's next pair. The comparison with release 1.1 catches it at
cycle 81,700 of seed 1 (``make compare-tile-mutants``), and sign-off still
counts it. Release 1.1's draw is given below.

Release 1.1 draws other mutants than release 1.0. On the release 1.1 RTL the tile's check catches 29 of its 30 mutants
and 18 of the 20 in control logic, and the top's catches 28 of 30 and all 20
in control logic, after setting 24 aside by rule (signoff-r11-1). Five
mutants survive. Four of them are release 1.0's survivors under new numbers
(tile 94 was tile 93, tile 98 was tile 97, top 7 was top 6, top 26 was top
25), and release 1.0's top 21 is now set aside by rule. Tile 23 is new. It
changes a force only on an exact tie of the t P(t) rounding, which the
engine bench never meets. The pair pipeline vectors and the tile bench
``rse_tile_tie_tb``, which sign-off counts as a second bench of the tile,
hold pairs on that tie, and both fail on a copy with the mutant's change
(``make test-pair-pipe-fails test-tile-tie-fails``). Of the others, tile 94
is proved equivalent for every legal run from reset, tile 98 and top 26 are
proved on the whole tile under two lemmas on the pairs in flight, which are
proved too (``make tile-formal-idle``), and top 7 is proved with the
planner's segment bound, which ``formal-top`` now proves from the cell
scan. Sign-off still counts the four as survivors, because its own search
for differences that no output uses does not finish on these designs.
For release 1.0 the tile's check caught 29 of its 30 mutants, after it
proved one drawn mutant equivalent and replaced it, and
18 of the 20 in control logic (so-tile-mutants-after). The top's caught 27 of
30 and all 20 in control logic (so-top-mutants-after). Both checks caught and
missed the same mutants before the zero-delay read (so-tile-mutants-before,
so-top-mutants). None of release 1.0's six survivors changes an output in a
run that keeps to the interface description, for the reasons below. A
comparison of the real and the
mutated tile side by side, with random legal records, random back-pressure and
resets of 16 cycles or more, showed no output difference in 3.2 million cycles
for each tile mutant, while a mutant that a test catches (an entry's fresh bit
never cleared) differed within 300 cycles. Tile 93 is also proved
equivalent for every legal run from reset, and tile 30 is proved at its
issue stage (see `Proofs of surviving mutants`_). Tile 97 and top 25 are
proved on the tile since release 1.1. The proofs in ``formal/top`` (SBY,
target ``formal-top``) cover top 21 and top 6, with the planner's bound and
the cell scan's items proved by k-induction. Each
starts from zeros and a reset. Each ends in a counterexample once its
assumption is dropped, or once a change that a run can see replaces the one
under proof (target ``formal-top-fails``). Sign-off still counts both mutants
as survivors, because its own search for differences that no output uses does
not finish on the top. The table keeps release 1.0's numbers.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run sees it
   * - tile 30
     - ``pair_valid`` loses its reset
     - ``issue`` needs ``pairs_left``, which is reset, so ``pair_valid`` is
       0 from the third edge of any reset of two cycles or more. Resets
       must last 16 cycles. Proved at the issue stage in 4 s, with the
       cycle after the first reset edge argued and not proved.
   * - tile 93
     - ``nbr_return`` loads without ``update_valid``
     - It matters only while a neighbor return waits behind a home return,
       and the last flag at the update stage is then always 0. Proved on
       the tile in 7 s.
   * - tile 97
     - the return FIFO's ``empty`` drops the count term
     - It differs only in the cycle after a return is pushed into an empty
       FIFO with nothing pushed the cycle before. A return from an update
       writes a valid entry, which only a drain clears, and a return from a
       drain can leave the tile otherwise idle only when entry 14 or 15 is
       drained last, right after the entry before it. Proved on the tile
       under two lemmas, which are proved too (``make tile-formal-idle``).
   * - top 6
     - a walker's last-step compare loses bit 5
     - It differs only at 34 steps left. ``walker_last_step`` proves the
       walker and its mutant equal in every output when each segment
       written outside reset holds 1 to 32 records. ``planner_length``
       proves that bound under three properties of the cell scan's items
       (inside the grid, at least one atom, a second batch only above 16
       atoms), and ``scan_items`` proves those properties on the real scan.
       The grid and the counts are held constant over the run, with the
       limits that the core's configuration check enforces (sides 3 to 8,
       at most 128 cells, counts at most 32 and zero outside the grid), a
       step that rests on reading the core control.
   * - top 21
     - atom SRAM 5's chip enable stuck at 1
     - It adds reads and changes no write. ``atom_bus_bank`` proves that an
       atom bus's outputs depend on bank 5's word only where the bank slice
       registered it two edges after a read of bank 5 left that bus outside
       reset. ``atom_network_read`` proves that each such read drives the
       bank's read enable in the next cycle, so the SRAM reads that word
       with and without the mutant.
   * - top 25
     - tile 3's ``idle`` ignores ``update_busy``
     - as tile 97, and proved on the tile under the same two lemmas

Proofs of surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

You run the proofs with ``make test-tile-formal``. It also runs a failing
control for each proof and exits non-zero unless every job ends as
expected. A job that times out or ends undecided is a failure, and each job
is stopped after 600 s. The jobs read a copy of the tile RTL without its own
concurrent assertions, which the formal front end cannot read, and the
bench's model of the clock gate cell. Clock gates are turned into clock
enables. The mutants of tile 30 and tile 93 are applied to further copies as
one-line changes.

Every input that the table below does not name is free in every cycle,
``force_ready`` included.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - ``rst_n`` is low for at least 16 cycles at power-up and at every
       later reset
     - `Resets`_
   * - no record has kind 3
     - ``atom_kind`` in `Tile`_
   * - a NEIGHBOR record has at most 16 pairs
     - ``atom_pairs`` in `Tile`_
   * - ``scan_en`` and ``scan_in`` are 0
     - functional mode

The results below are those of one run of ``make test-tile-formal``, which
took about 6.5 minutes in all.

.. list-table::
   :header-rows: 1

   * - Job
     - Engine
     - Expected
     - Result
     - Time
   * - tile 30, resets of 16 cycles
     - abc pdr
     - proof
     - proved
     - 4 s
   * - tile 30, resets of 2 cycles
     - abc pdr
     - proof
     - proved
     - 3 s
   * - tile 30, resets of 1 cycle
     - abc pdr
     - counterexample
     - outputs differ at step 2
     - 2 s
   * - two unmutated copies, resets of 1 cycle
     - abc pdr
     - proof
     - proved
     - 6 s
   * - tile 30, a pair issued after the reset
     - abc pdr
     - reached
     - step 19
     - 1 s
   * - tile 30, a mutant ``pair_valid`` in the cycle left out
     - abc pdr
     - reached
     - step 19
     - 1 s
   * - tile 93
     - smtbmc z3, induction depth 4
     - proof
     - proved
     - 7 s
   * - tile 93 without the reset at power-up
     - smtbmc z3
     - counterexample
     - invariants fail at step 0
     - 3 s
   * - a neighbor return waits behind a home return
     - abc bmc3
     - reached
     - step 73
     - 5 s
   * - a last flag reaches the update stage without a valid pair
     - abc bmc3
     - reached
     - step 71
     - 3 s
   * - tile 93 with a copy that loads in every cycle
     - abc bmc3
     - counterexample
     - copy differs at step 74
     - 13 s
   * - tile 93 on the mutated RTL
     - smtbmc z3, induction depth 4
     - proof
     - proved
     - 7 s
   * - lemma A, pair order
     - smtbmc yices, induction depth 4
     - proof
     - proved
     - 23 s
   * - lemma A checked two stages early
     - abc bmc3
     - counterexample
     - fails at step 69
     - 6 s
   * - lemma E, emit only for a fresh pair
     - smtbmc yices, induction depth 4
     - proof
     - proved
     - 13 s
   * - lemma E forbidding every emit
     - abc bmc3
     - counterexample
     - fails at step 72
     - 6 s
   * - tile 97 (tile 98), ``idle``
     - smtbmc yices, induction depth 2
     - proof
     - proved
     - 34 s
   * - ``empty`` without its ``out_valid`` term
     - abc bmc3
     - counterexample
     - ``idle`` differs at step 88
     - 119 s
   * - top 25 (top 26), ``idle``
     - smtbmc yices, induction depth 2
     - proof
     - proved
     - 26 s
   * - ``idle`` that ignores the return FIFO
     - abc bmc3
     - counterexample
     - ``idle`` differs at step 88
     - 109 s

For tile 30 the miter holds the issue stage (``rse_pair_issue``) and its
mutated copy. Both start from one arbitrary power-up state and take the same
inputs, and every output is compared in every cycle except the one after the
first edge of each reset pulse. In that cycle the mutant's ``pair_valid``,
``busy``, drain outputs and ``rec_pop`` can differ. They reach registers that
the same reset clears at the next edge, the home return register of the
update stage, which is loaded again whenever a home return becomes pending,
and the pair FIFO's storage, which is written again before it is read. That
last step is argued here and not proved. Note that the stage's reset is the
tile's registered ``reset_n``. Two bounded runs show that pairs issue after the
reset and that the mutant's ``pair_valid`` is high in the cycle left out.

For tile 93 the proof runs on the whole tile. A copy of the neighbor return
register loads on the last flag alone, as the mutant does, and must equal
the real register in every cycle in which a neighbor return is pending.
Because the return FIFO takes ``return_data`` only with a push, the tile's
outputs are then the same with the mutant. The pair pipeline's force outputs
are left free, so the proof covers every force value and the multipliers
fall out of the model. The induction proves these invariants together with
the property:

* ``last`` and ``pairs_left`` follow ``nbr_index`` and ``nbr_pairs``.
* The pair FIFO's count equals the number of valid pipeline stages.
* No two adjacent stages hold valid pairs, and neither do ``pair_valid`` and
  the first stage.
* The stage behind a valid last pair holds a last flag of 0.
* A last flag in a stage without a valid pair has a younger last pair behind
  it, in the pipeline or at issue. Flags that entered before the reset are
  left out by a count of the cycles since the reset.
* A pending neighbor return comes at least 50 cycles after the reset, and one
  that waits behind a home return follows a last update or a drain in the
  cycle before.

The bounded runs show that both cases in which the mutant's extra load could
matter occur in legal runs, and that the comparison fails for a copy that
loads in every cycle. The same job on the mutated RTL, with the copy loading
as the real design does, is also proved.

Tile 97 and top 25 (tile 98 and top 26 in the release 1.1 draw) each change
only a tile's ``idle`` register, which feeds nothing else, so the proof
needed is that the dropped term is never the only one that holds ``idle``
low. ``make tile-formal-idle`` proves it on the whole tile in three steps,
each by k-induction with ``smtbmc yices``, and ``make test-tile-formal``
runs them. A ghost copy of the pipeline carries each pair's entry, home slot
and fresh flag, and one counter for each stage holds the returns owed at or
beyond it, so that no step sums over the whole pipeline.

* Lemma A (order): whenever a pair sits in stage 47 or 48, the pair FIFO's
  head holds that pair's entry, home slot and fresh flag. One pair, picked
  by a free input, is followed through the FIFO with the count of pairs
  ahead of it, so the lemma holds for every pair.
* Lemma E (emit): an update emits a home force only for a fresh pair,
  under lemma A.
* Under both lemmas, the mutated ``idle`` equals the real one in every
  cycle. Two drain facts close the induction: once two valid entries have
  been drained, at least two returns are held or pending, and a drain that
  waits for credits leaves at least 28 returns in the FIFO.

The lemmas assume nothing beyond the table above and lemma A, so the chain
has no loop. Each step has a control that must fail: lemma A checked two
stages early, lemma E forbidding every emit, and each mutant replaced by a
change that a run can see (``empty`` without its ``out_valid`` term, and
``idle`` that ignores the return FIFO). The controls run by bounded search
on the same cut model, with the strengthening invariants off.


