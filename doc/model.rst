..
   ===========================================================================
   model.rst
   Bullfinch reference model and test cases
   ===========================================================================

==========================================
Bullfinch reference model and test cases
==========================================

1 Model
=======

``model/bullfinch_model.py`` is a bit-exact model of the registers, packets
and datapath given in ``doc/specification.rst`` sections 3 and 4 and in
``doc/interface.rst``. It takes a packet stream, a list of (cmd_type,
cmd_data) pairs with cmd_data as a 128-bit integer, and returns the vertex
stream, a list of (vtx_tag, vtx_data) pairs with vtx_data as a 192-bit
integer, lane 0 first within every evaluate. The datapath uses NumPy int64
arrays and Python integers only, so every product, sum and rounding is exact.

The lane count is read from ``LANES`` in ``rtl/bullfinch_pkg.sv`` and can be
overridden by the ``lanes`` argument. Store and table contents are kept in
the model object. ``reset()`` clears LOAD_TARGET, the patch-load beat counter
and WEIGHT_INDEX and keeps the contents, as the internal reset does. A read
of a store word or table entry that was never written raises
``UnwrittenRead``, because the macros hold undefined data after power-up.
Every exact row sum, lane sum, cross-product term and normal component is
checked against its width in ``doc/specification.rst`` section 3, and
``OverflowError`` is raised if one does not fit.

The files in ``model/`` are listed below.

==================  ==========================================================
File                Content
==================  ==========================================================
bullfinch_model.py  model, narrowing, FP32 conversion and a command-line runner
packets.py          packet encoders and field helpers
bspline.py          quantized B-spline weight tables
gen_cases.py        test case generator
test_model.py       self-tests
requirements.txt    Python packages (NumPy and pytest)
pytest.ini          self-test settings (no cache folder)
==================  ==========================================================

A command file can be run through the model on its own, which prints one
vertex line per vertex in the format of the expected files:

.. code-block:: sh

   python3 model/bullfinch_model.py tests/cases/short.cmd

1.1 Interpretations
-------------------

Three points are not settled by the specification. The model takes the
decisions below, and the cases depend on them.

==================================  =========================================
Point                               Decision
==================================  =========================================
LOAD_TARGET slot above 84           Clamped to 84 when written. After six
                                    beats the slot wraps to 0.
Value bits above a register field   Ignored. These are bits 15 to 8 of a
                                    LOAD_TARGET value and bits 15 to 7 of a
                                    WEIGHT_INDEX value.
Beat counter at reset               Cleared together with LOAD_TARGET.
==================================  =========================================

2 Weight tables
===============

Every case loads the uniform cubic B-spline basis and its derivative at the
domain points t = k/128, k = 0 to 64. Each weight is multiplied by 2^11 and
rounded to nearest, ties to even, from its exact rational value, which gives
a signed 12-bit integer. The weight functions are listed below.

======  ============================  ==========================
Weight  B_j(t)                        B'_j(t)
======  ============================  ==========================
0       (1 - t)^3 / 6                 -(1 - t)^2 / 2
1       (3t^3 - 6t^2 + 4) / 6         (3t^2 - 4t) / 2
2       (-3t^3 + 3t^2 + 3t + 1) / 6   (-3t^2 + 2t + 1) / 2
3       t^3 / 6                       t^2 / 2
======  ============================  ==========================

Entry 0, for example, holds B = (341, 1365, 341, 0) and
B' = (-1024, 0, 1024, 0). Because the basis is symmetric and the rounding is
symmetric about zero, the mirror fold of an index k above 64 gives exactly the
quantized weights of k/128. The hazards, random and edges cases overwrite
some entries with other values.

3 Range check
=============

The widths of ``doc/specification.rst`` section 3 hold for any table content.
The edges case reaches the extremes that the argument names, and the model's
width checks pass on every case. The extremes reached are listed below.

==========================  ================  ================================
Value                       Largest reached   Case
==========================  ================  ================================
row sum (30 bits)           2^28              points -32768, weights -2048
lane sum (32 bits)          2^30              R = -131072, weights -2048
cross-product term (36)     2^34              Pu and Pv of -131072
==========================  ================  ================================

The argument for B-spline tables in the same section does not hold for the
quantized tables. After rounding, B sums to between 2047/2048 and 2049/2048
and B' sums to exactly zero in every entry, but the magnitudes of B' sum to
between 1.0 at k = 0 and 1.5 at k = 63 and 64 (the exact derivative at t = 0.5 is
(-1/8, -5/8, 5/8, 1/8)). Two effects follow.

* R can reach 32783 and -32784, so it saturates where the four points of a
  row all lie within 16 of the point limits.
* R', Pu and Pv can reach 0.75 times the spread of the points, so they
  saturate for a patch whose points span more than 43,690.

Saturation is defined in both cases, so the model and the RTL still agree bit
for bit and no exact sum overflows. Only the claim that R and R' stay within
the range of the points is affected. The short, workload, random, hazards,
reloads and reset cases keep every point within -20,300 to 19,600 and
saturate nowhere, which the model's saturation counters confirm. The leading
and cut cases use larger points and saturate nowhere either.

4 Test cases
============

``model/gen_cases.py`` writes every case into ``tests/cases/`` in the format
of ``doc/verification.rst`` section 1. Every case loads each weight entry and
patch that it reads and writes WEIGHT_INDEX and LOAD_TARGET before it uses
them, except reset_b, which starts from the reset values, and cut_b, which
reads what cut_a loaded. The cases are listed below with their counts at
L = 3.

=========  =======  =========  ========  =========================================
Case       Packets  Evaluates  Vertices  Content
=========  =======  =========  ========  =========================================
short      84       4          12        Weight table, two patches of set 0 and
                                         four evaluates. A smoke test.
workload   269      63         189       Weight table and eight patches in each
                                         set, then an uninterrupted stream of
                                         evaluates with a set switch.
random     261      40         120       Seeded mix of loads, register writes
                                         and evaluates for the backpressure
                                         runs.
hazards    265      36         108       Meetings M1 to M8 of
                                         ``doc/interface.rst`` section 7, and
                                         back-to-back evaluates of one patch.
edges      222      49         147       Extreme weights, points, indices,
                                         slots and exponent offsets.
leading    365      40         120       Every position of the leading one of
                                         P and N, back to back.
reloads    158      22         66        Back-to-back evaluates of each set
                                         while a slot of that set is reloaded.
reset_a    144      12         36        Ordinary traffic sent before a reset.
reset_b    86       8          24        Traffic sent after the reset.
cut_a      11       0          0         A patch and entry 24, then a new
                                         entry 24 that a reset cuts.
cut_b      2        2          6         Two evaluates that read entry 24.
=========  =======  =========  ========  =========================================

4.1 workload
------------

After the weight table and eight patches in each set (slots 0 and 84
included), 63 evaluates follow with at most one other packet between two of
them. The first 24 read set 0 while a new patch of set 1 (slot 31) and a new
patch of set 0 (slot 45) are loaded at one packet per window. The next 24
read set 1, and the packets that refill slots 0 and 84 of set 0 follow the
first of them at one packet per window. The last 15 read the refilled and new
patches of set 0. Every evaluate uses a new combination of patch contents, u
and v, and both indices include 0, 1, 63, 64, 65, 127 and 128. Exponent
offsets are between -1 and 2.

4.2 random
----------

Four patches in each set are loaded first. Before each of the 40 evaluates,
zero to eight packets are drawn from LOAD_TARGET writes to any slot and set,
single patch-load beats, WEIGHT_INDEX writes, weight loads (a B-spline entry
changed by one in one B and one B' weight, or random values above entry 64)
and writes to unused addresses. Each evaluate reads a patch whose words have
all been written, with u and v from 0 to 255 and an offset from -3 to 3.

4.3 hazards
-----------

The meetings of ``doc/interface.rst`` section 7 are sent as the directed
sequences below.

=====  ======================================================================
Case   Sequence
=====  ======================================================================
M1     An evaluate of set 0, slot 3 is followed by the six beats of a new
       patch for that slot and by the same evaluate again.
M2     An evaluate follows a complete load of its slot. Another follows three
       beats of the next load (mixed words), and a third follows the rest.
M3     Seven packets that load set 1, slot 5 alternate with evaluates of set 0.
M4     Seven packets that load set 0, slot 7 alternate with evaluates of
       set 0, slot 6.
M5     A weight load of entry 12 directly follows an evaluate that reads it.
       Evaluates with u = 12 and u = 116 then read the new entry.
M6     A weight load of entry 33 directly precedes an evaluate that reads it.
M7     LOAD_TARGET is written after two beats for set 1, slot 2, and six
       beats for slot 6 follow.
M8     WEIGHT_INDEX is written between two evaluates that read the entry it
       names, and a weight load follows.
=====  ======================================================================

Six evaluates of one patch follow back to back, of which the first two are
identical.

4.4 edges
---------

The edges case writes entries 10, 20, 40 and 41 with contents that are not
B-spline weights, including -2048 and 2047 in B and B', and loads patches
with points of -32768 and 32767. It covers the following.

* u and v of 0, 1, 63, 64, 65, 127, 128, 129, 200 and 255, on both axes.
* Negation of a stored -2048 to +2047 by the mirror fold.
* Saturation of R, R', Pu and Pv, and the largest row and lane sums.
* Zero normals of a constant patch and of a flat patch, and an all-zero
  patch, all of which give +0.0.
* Exponent offsets -128, -1, 0, 1 and 127, and offsets chosen so that one
  component lands exactly on biased exponent 255, 254, 1 and 0.
* Small constant positions at the flush and overflow limits, with signed
  zeros and infinities.
* Rounding carries into infinity for N (N_z = 4 (2^26 - 1), offset 52) and
  for P (P_z = 2^26 - 2, offset 115), with the offsets one below.
* Slots above 84 in LOAD_TARGET (100) and in evaluates (85, 127), and the
  slot wrap from 84 to 0 after beat 5.
* Writes to register addresses 2, 3, 4, 8, 9 and 15, and set bits in every
  ignored field of register writes, weight loads and evaluates.
* The WEIGHT_INDEX wrap from 127 to 0, seen through a new entry 0.

4.5 reset_a and reset_b
-----------------------

reset_a is ordinary traffic. It loads the weight table and five patches,
mixes partial patch loads and weight reloads between its evaluates, and
ends with a partial load and a WEIGHT_INDEX write. All its vertices are
written to the expected file, and the testbench checks the prefix that
leaves before the reset. reset_b relies on LOAD_TARGET and WEIGHT_INDEX
being 0 after the reset. It loads the whole weight table from entry 0 and a
patch into set 0, slot 0 without writing either register, then loads set 1,
slot 0 and evaluates both patches. The model runs reset_b from an empty store,
so the generator fails if part b reads anything that it did not load itself.

4.6 leading
-----------

The leading case takes the FP32 converters of every lane through every
position of the leading one that their inputs can reach, 0 to 30 for P and
0 to 34 for each of the two normal converters. Position 31 of P and
positions 35 and 36 of N are never reached, because the magnitude of P is
at most 2^30 and that of N stays below 2^35. The case writes the four
entries below, which make R, R', P, Pu and Pv plain copies or multiples of
points.

=====  =========================  ====================  =======================================
Entry  B                          B'                    Effect
=====  =========================  ====================  =======================================
5      (-512, 0, 0, 0)            (0, -512, 0, 0)       as u: R_i = -P_i0, R'_i = -P_i1
6      (-2048, 0, 0, 0)           (0, -2048, 0, 0)      as v: P = -2048 R_0, Pu = -R'_0,
                                                        Pv = -R_1; as u: R_i = -4 P_i0,
                                                        R'_i = -4 P_i1
7      (-1, 0, 0, 0)              (0, 0, 0, 0)          as v: P = -R_0
8      (-2048, -2048, -2048,      (0, 0, 0, 0)          as u: R_i = -4 (P_i0 + ... + P_i3);
       -2048)                                           as v: P = -2048 (R_0 + ... + R_3)
=====  =========================  ====================  =======================================

With u = 5 and v = 6 each coordinate gives P = 2048 P_00, Pu = P_01 and
Pv = P_10, and with u = v = 6 all three are four times larger. Evaluate n
from 0 to 33 sets Pu_y = Pv_x = 0, so that each normal component is one
product whose leading one is at position n. Evaluate 34 uses two products
of tangents of 131,068, which give N_z = N_y = 2 x 131068^2. Four evaluates
with v = 7 place P at positions 0 to 11, and one with u = v = 8 gives
P = 2^28, 2^29 and 2^30. The other points are random, every lane has the
same v, the offsets step from -2 to 2, and no result is flushed or
infinite. The 40 evaluates run back to back, with a weight load to one of
the unread entries 40 to 78 in every window. The generator checks the
positions reached against the model.

4.7 reloads
-----------

Four patches in each set are loaded first. Seven back-to-back evaluates of
set 1, slots 0 and 1, then follow, each with one packet after it that
reloads slot 2 of set 1 (a LOAD_TARGET write and six beats), and four
evaluates read slots 0 to 3. Set 0 follows in the same way. In the stall run
the trials with a stall in phase 4 fall on both sets, so that a load to the
set being read is taken during a stall (M4 of ``doc/interface.rst``
section 7) once in each set.

4.8 cut_a and cut_b
-------------------

cut_a writes entry 24 with B = (700, 1300, 0, 0) and B' = (-900, 600, 0, 0),
loads a patch into set 0, slot 9, and ends with a second load of entry 24
whose weights are moved up by one index, B = (0, 700, 1300, 0) and
B' = (0, -900, 600, 0). Each coordinate of the patch is constant along its
diagonals (P_ij depends only on j - i). An evaluate with u = v = 24, or with
the mirrored u = v = 104, then gives the same vertices from either content
of entry 24, but different ones when the row stage's table holds one content
and the lanes' tables the other. cut_b holds these two evaluates and writes
no register. The generator checks cut_b against the model with and without
the last load of cut_a, and checks that either disagreement changes the
vertex.

5 Regeneration and self-tests
=============================

The cases are regenerated and the model is tested with the commands below.
Both need NumPy and pytest (``model/requirements.txt``).

.. code-block:: sh

   python3 model/gen_cases.py
   python3 -m pytest -q model/test_model.py

The generator uses fixed seeds of the Python ``random`` module, so every run
gives byte-identical files. It prints the packet, evaluate and vertex counts
of each case, and ``--lanes`` writes the cases for another lane count. The
workload generator also checks that no two other packets stand between
evaluates of its stream, and the edges generator checks that its carry
patch gives the intended exact values.

The self-tests are listed below.

=====================================  =========================================
Test                                   Check
=====================================  =========================================
``test_rne``, ``test_sat``             Ties to even and saturation
``test_check_width``                   Width checks of exact values
``test_table_entry_zero``              Entry 0 of the B-spline table
``test_mirror_*``                      Mirror fold against the basis, reversal,
                                       and saturating negation of -2048
``test_fp32_against_numpy``            20,000 random values against NumPy's
                                       float32 rounding of the exact value
``test_fp32_ties_and_carries``         Ties and carries into the next binade
``test_fp32_zero_infinity_and_flush``  +0.0, infinity, flush and the exponent
                                       limits
``test_evaluate_by_hand``              One evaluate worked by hand, including
                                       R, R', Pu, Pv and N
``test_load_target_*``                 Clamp, wrap and beat counter
``test_weight_index_wrap_and_*``       Index wrap and unused addresses
``test_unwritten_read``                A read of an unwritten word raises
``test_lanes_from_package``            LANES is read from the package
``test_edges_coverage``                The edges case reaches every saturation,
                                       flush, infinity, carry, clamp and wrap
``test_command_line_matches_case``     The runner reproduces a vertex file
``test_cases_are_current``             The committed files match the generator
=====================================  =========================================

The NumPy comparison is valid because float64 holds every value of up to 37
bits exactly, so one cast to float32 gives the correctly rounded result. It
is restricted to results in the normal range. Each test was made to fail once
with a deliberately broken model, table or expected value before it was kept.

6 Release 1.1
=============

The model of release 1.1 is part of the patch ``eco/orientation_flag.patch``
and runs in the patched copy (``build/eco1/src/model``). Its evaluate reads
bit 24 of the packet and negates N_x, N_y and N_z exactly before the FP32
conversion, so the rules of ``doc/specification.rst`` section 3.1 give +0.0
for a zero component and the inverted sign for every other.
``packets.evaluate``                             takes the flag as an argument beside the filler of
bits 31 to 24. The cases that the patched generator adds are listed in
``doc/verification.rst``                         section 9.

The patched self-tests add the checks below. With them the patched model
passes 65 tests. The first two were made to fail once with a model that
reads the flag from bit 25 and with one that flips the sign of the packed
word, so that zeros flip too.

===============================================  ======================================
Test                                             Check
===============================================  ======================================
``test_flag_by_hand``                            One flagged evaluate worked by hand
``test_flag_negates_every_nonzero_component``    400 evaluates, each with the flag at 0
                                                 and 1: only the signs of non-zero
                                                 normal components differ
``test_flag_ignores_bits_31_to_25``              Bits 31 to 25 change nothing
``test_flag_follows_its_own_evaluate``           Flags of back-to-back evaluates
``test_flag_cases_differ_in_normal_signs_only``  Each flag case against its replay with
                                                 every flag at 0
===============================================  ======================================
