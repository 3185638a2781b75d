..
   ===========================================================================
   specification.rst
   Bullfinch patch evaluation cache specification
   ===========================================================================

=====================================
Bullfinch patch evaluation cache
=====================================

1 Design
========

Bullfinch evaluates uniform bicubic B-spline patches for the tessellator of
one shader cluster. The tessellator loads control points and basis-weight
tables through one command stream and then asks for domain points (u, v).
For each point the block returns the position P and the unnormalized normal
N = Pu x Pv as FP32, with a tag. It is hardened as one flat ASAP7 block named
``bullfinch`` with one clock, ``core_clk`` (703 ps, 1.422 GHz), and one
reset, ``core_rst_n``.

Evaluation is separable. The row stage reads the sixteen control points of
one coordinate in one cycle and forms, for one u, the row partials

* R_i  = sum_j B_j(u)  P_ij
* R'_i = sum_j B'_j(u) P_ij

for rows i = 0 to 3. The partials are broadcast to L lanes. Lane l holds its
own v and forms

* P  = sum_i B_i(v)  R_i
* Pu = sum_i B_i(v)  R'_i
* Pv = sum_i B'_i(v) R_i

The sizing parameter is the lane count L (``LANES`` in ``rtl/bullfinch_pkg.sv``),
which the architecture allows from 1 to 4. The value chosen from the trial
synthesis is given in section 11.

The table below gives the main figures of the block.

======================  ==========================================
Figure                  Value
======================  ==========================================
Clock                   core_clk, 703 ps (625 ps in the grade of section 13)
Throughput              L vertices every 6 cycles (0.5 vertex per cycle at L = 3)
Latency                 at most 24 cycles, evaluate accept to first vertex beat
Control-point store     2 sets x 4 banks of fakeram_256x64, 85 patches a set
Weight tables           (L + 1) pairs of fakeram7_128x64
Macros                  8 + 2 (L + 1)
Modes                   ``func`` (703 ps), ``shift`` (5.0 ns)
Scan                    16 chains, full scan but four flops (section 8)
======================  ==========================================

2 Ports
=======

Every port is on the south edge. The port list is given below.

===============  =====  =====  ===============================================
Port             Dir    Width  Function
===============  =====  =====  ===============================================
core_clk         in     1      clock
core_rst_n       in     1      reset, active low, asynchronous, synchronized inside
cmd_valid        in     1      command in, valid
cmd_ready        out    1      command in, ready (from a register)
cmd_type         in     2      command in, packet type
cmd_data         in     128    command in, packet data
vtx_valid        out    1      vertex out, valid (from a register)
vtx_ready        in     1      vertex out, ready
vtx_data         out    192    vertex out, P then N as FP32
vtx_tag          out    8      vertex out, tag
scan_en          in     1      scan enable
scan_in          in     16     scan chain inputs
scan_out         out    16     scan chain outputs (driven low in the RTL)
===============  =====  =====  ===============================================

The packet formats, registers and ordering rules are specified in
``doc/interface.rst``. The pin order along the south edge is given in
``doc/bullfinch.pins`` (west to east): scan_in, the command interface,
core_clk, core_rst_n and scan_en, the vertex interface, scan_out.

3 Number formats
================

Every fixed-point value is a two's-complement integer with a stated number
of fraction bits. ``rne(x, n)`` divides the integer x by 2^n and rounds to
the nearest integer, ties to even. ``sat(x, w)`` clamps x to the range of a
signed w-bit integer. Every narrowing in the block is ``sat(rne(x, n), w)``.

The formats are listed below in data-flow order.

===================  =====  =========  =====================================
Value                Width  Fraction   Note
===================  =====  =========  =====================================
control point P_ij   16     0          as loaded
weight B, B'         12     11         as loaded, -1.0 to 1 - 2^-11
row product          28     11         exact
row sum              30     11         exact, four products
row partial R, R'    18     2          ``sat(rne(sum, 9), 18)``
lane product         30     13         exact
lane sum             32     13         exact, four products
tangent Pu, Pv       18     2          ``sat(rne(sum, 11), 18)``
cross product term   36     4          exact
normal component     37     4          exact difference of two terms
exponent offset e    8      0          signed, -128 to 127
===================  =====  =========  =====================================

The widths follow from the ranges below, so that no exact sum can overflow
for any table content.

* A row sum has four products of at most 2^15 x 2^11 = 2^26 in magnitude,
  so it lies within 2^28 and fits 30 bits.
* For tables built from the B-spline basis, B is never negative and sums to
  one within 1/2048, so R lies within the range of the points, which 18 bits
  with 2 fraction bits hold, except within 16 of the limits. B' sums to zero,
  and its positive and its negative weights each sum to at most 0.75, so
  the magnitude of R' is at most 0.75 times the span of the points. R' fits while a patch
  spans at most 43,690, and saturates beyond. Other table contents saturate
  alike.
* A lane sum has four products of at most 2^17 x 2^11 = 2^28, so it lies
  within 2^30 and fits 32 bits.
* The tangents obey the same argument as R' and saturate alike.
* A cross-product term is at most 2^17 x 2^17 = 2^34 in magnitude and a
  difference of two terms at most 2^35, which fits 37 bits.

The position P leaves the lane sum unrounded (32 bits, 13 fraction bits)
and is rounded once, by the FP32 conversion.

3.1 FP32 conversion
-------------------

An exact value X x 2^s (X a signed integer) is converted with an exponent
offset k as follows. For a position s = -13 and k = e. For a normal
s = -4 and k = 2e.

1. X = 0 gives +0.0 (0x00000000).
2. Otherwise let m be the magnitude of X and p the index of its highest set bit. The
   significand is m rounded to 24 significant bits, ties to even. If that
   rounding carries to 2^(p+1), p increases by one.
3. The biased exponent is E = p + s + k + 127.
4. E >= 255 gives infinity with the sign of X.
5. E <= 0 gives zero with the sign of X. Denormals are flushed, as in the
   shader cores.
6. Otherwise the result is the sign, E and the 23 stored fraction bits.

Because the offset is applied after the rounding, the result equals the
exactly rounded X x 2^(s+k) wherever that is a normal number.

3.2 Basis-weight tables
-----------------------

A table pair holds B in one macro and B' in the other. Entry k (0 to 64)
holds the weights of the domain point k/128. A word holds four weights,
weight j in bits 12j+11 to 12j. Bits 63 to 48 are written as zero and never
read. Entries 65 to 127 can be written but are never read.

A u or v index field is 8 bits. An index above 128 is clamped to 128. An
index k from 65 to 128 reads entry 128 - k, reverses the four weights and
negates B', so that B_j(k) = B_(3-j)(128-k) and B'_j(k) = -B'_(3-j)(128-k).
The negation saturates, so a stored -2048 reads as +2047.

4 Evaluation
============

For one evaluate packet with set s, slot t, u index, exponent offset e and
v indices v_0 to v_(L-1), the block returns L vertices, lane 0 first. Each
coordinate c (x, y, z) of patch (s, t) supplies the points P_ij with row
i = 0 to 3 and column j = 0 to 3.

1. The row weights B_j and B'_j are read for the clamped u index.
2. For each c and i, R_i = sat(rne(sum_j B_j P_ij, 9), 18) and
   R'_i = sat(rne(sum_j B'_j P_ij, 9), 18).
3. Lane l reads B_i and B'_i for its clamped v_l.
4. For each c, P_c = sum_i B_i R_i (32 bits, 13 fraction bits),
   Pu_c = sat(rne(sum_i B_i R'_i, 11), 18) and
   Pv_c = sat(rne(sum_i B'_i R_i, 11), 18).
5. N_x = Pu_y Pv_z - Pu_z Pv_y, N_y = Pu_z Pv_x - Pu_x Pv_z and
   N_z = Pu_x Pv_y - Pu_y Pv_x, exactly.
6. From release 1.1, if the orientation flag (bit 24 of the packet) is 1,
   N_x, N_y and N_z are negated exactly, so the normal is -N.
7. The vertex is P_x, P_y, P_z (s = -13, k = e) and N_x, N_y, N_z
   (s = -4, k = 2e) in FP32, with tag_l.

By the rules of section 3.1 a negated zero component still gives +0.0, and
every other component gives the same result as without the flag with the
sign bit inverted. That includes the infinities of overflow and the signed
zeros of underflow. Release 1.0 ignores the flag, and a packet with the flag
at 0 gives the same vertices in both releases.

The reference model ``model/bullfinch_model.py`` implements exactly this,
and the testbench compares every bit of every vertex with it.

5 Pipeline
==========

A window is six cycles. In it the row stage takes the three coordinates of
one patch, one phase a cycle: x with B, x with B', y with B, y with B',
z with B, z with B'. Each phase gives four 18-bit partials, which are
registered at every lane. In a B phase a lane uses all eight multipliers
(four for P, four for Pv), and in a B' phase four (Pu). L domain points on
one u column therefore finish every six cycles.

The latency table counts from the cycle in which the evaluate is accepted
(cycle 0), for an evaluate accepted in the last cycle before its window.
An evaluate accepted while no window runs starts its window in the next
cycle, so its first vertex comes in cycle 22.

========  ================================================================================================
Cycle     Stage
========  ================================================================================================
1         decode, window start (phase 0), bank and table address registers
2         macro read: x word, row weights, lane weights
3         read registers (once per window for weights), set select
4 to 6    row multiply in split products, pair sums, 4-term sum and rounding
7         broadcast registers at every lane, lane weights into hold registers
8 to 10   lane split products, pair sums, 4-term sums; P_x and Pv_x at the end of 10
11 to 15  the other phases; Pu_z at the end of 15
11 to 16  FP32 conversion of P_x, P_y and P_z as they arrive
14 to 18  cross product, two time-shared multipliers; N_z at the end of 16, N_x and N_y at the end of 18
17 to 20  FP32 conversion of N; lane result registers complete at the end of 20
21        serializer takes the lane results; output register loads at the end of 21
22        lane 0 on vtx_valid
========  ================================================================================================

The bank word of y is read in cycle 4 and that of z in cycle 6, and each
read register holds its word for two cycles, so the banks of the active set
are read in every other cycle only. The odd cycles are left for patch-load
writes to that set (``doc/interface.rst`` section 7, case M4).

Every macro output is registered at the first clock edge after its read,
because the macro does not hold its output. The row weights and each lane's
weights are read once per window and kept in registers that load once per
window (a phase term in their clock-gate enables), because the next window's
reads start before the current window's last phase. For the same reason the
lanes convert P to FP32 as it arrives and hold the tangents until the cross
product has taken them.

From release 1.1 each lane carries the evaluate's orientation flag beside
its exponent offset, in registers that load with the offset's once per
window. The second stage of each normal conversion inverts the sign of a
non-zero result while it adds the offset, so no stage is added, and the
latency and throughput are those of release 1.0.

The front end accepts the next evaluate in the last two cycles of a window,
so back-to-back evaluates leave no gap. An evaluate accepted in the
second-last cycle waits one cycle for its window, so the largest latency is
23 cycles against the bound of 24, and one stage of the budget is spare.

6 Stall
=======

vtx_ready is registered once, in the stall register beside its pin. The
stall signal is

  stall = (stall register is 0) and (vtx_valid is 1)

so the pipeline keeps moving until a vertex occupies the output register,
even when the vertex cache holds vtx_ready low until it sees vtx_valid.
Such a cache costs one stall cycle per vertex if it raises vtx_ready in
the cycle in which vtx_valid rises, although it takes each vertex in its
first cycle, because the stall register still holds the low ready of the
cycle before. Each cycle that it waits beyond that adds one stall cycle per
vertex. Under back-to-back evaluates, one stall cycle per vertex gives 400
vertices per kcycle and a latency of up to 38 cycles at L = 4 (142.9 per
kcycle and 26 cycles at L = 1). An answer in the same cycle needs a
combinational path from vtx_valid to vtx_ready, for which the port budgets
leave no time, so the throughput and latency of sections 1 and 5 hold for
a vertex cache that keeps vtx_ready high.

The stall signal is buffered to every clock-gate enable in the same cycle.
While it is high every pipeline stage, the front end, the serializer and the
window sequencer hold, and cmd_ready is low in the next cycle.

The output register loads from the serializer or from a one-entry skid
register. The skid takes the single vertex that arrives in the cycle after
vtx_ready falls, because the pipeline sees ready one cycle late. No vertex
is lost or repeated for any pattern of vtx_ready.

7 Reset
=======

core_rst_n enters a two-flop synchronizer and then one stage of replicated
reset registers, one for each unit. The scan flops of the kit have no reset
pin, so every reset is synchronous. The synchronizer, the reset registers
and the stall register run on the ungated clock, and a local copy of the
internal reset is ORed into every clock-gate enable, so the reset acts
while vtx_ready is low.

The internal reset clears the control state: valid bits, the window
sequencer, the command register, the load target, the weight index, the
skid and the output valid. Datapath registers and macro contents are not
reset, so loaded patches and weights survive a reset.

The internal reset reaches every unit in the third rising edge after
core_rst_n is sampled low, and is released alike. cmd_ready and vtx_valid
are low from the first cycle of the internal reset, because the front end
and vertex_output also take the synchronizer output directly. A packet that
is accepted after core_rst_n falls and before the internal reset arrives
never gives a vertex, and a register write among them is cleared by the
reset. Every patch or weight load that has left the two-entry input buffer
has written its macro words, which the reset keeps. The packets still in
the buffer when the internal reset arrives, at most two, are dropped,
however long a stall has held them there. The minimum reset length is 8
cycles of core_clk: three for the synchronizer and the reset registers,
one to clear every stage, and four of margin for the command handshake in
flight. After release cmd_ready rises in the fourth cycle at the latest,
and a packet accepted then is processed normally.

8 Clocking and scan
===================

Every pipeline stage has its own clock gate (ICGx1_ASAP7_75t_R behind the
wrapper ``clock_gate``, test enable on scan_en). Its enable is the inverted
stall combined with the stage's valid bit, or with the window phase for the
once-per-window registers, ORed with the local reset. Each macro is clocked
through the clock gate of its access stage, so a stalled read keeps rd_out
until the pipeline moves.

The macros are not scanned. A shift leaves the access, write, address and
data registers in front of them, the stall register and the unit reset
registers in any state, so every chip enable is held low from the first
shift edge until the internal reset after the shift has cleared that
state. The module ``macro_hold`` holds them with two plain flops on the
ungated clock. The first is set while scan_en is high and cleared once
the synchronizer shows the reset asserted. The second is set while scan_en
or the first flop is high, and cleared once the synchronizer shows the
reset released, at the same edge at which the unit reset registers
release. Each macro wrapper gates its chip enable with scan_en OR the
second flop. The synchronizer's two flops and the hold's two are kept out
of the chains, so that no shift pattern can release the hold early. With
scan_en low both flops are clear from the first reset on, so functional
operation, its latency and rows M1 to M14 of ``doc/interface.rst`` are as
they would be without the hold.

In mode ``func`` core_clk runs at 703 ps with scan_en at 0. In mode
``shift`` it runs at 5.0 ns with scan_en at 1. Capture uses the functional
clock and the ``func`` constraints. Every flop but the four above is a scan
flop (SDFH, whose only output is QN, so chains invert). The flow inserts 16
chains balanced within one flop and stitched by placement. The RTL holds no
chain or scan multiplexer, and reads scan_en only at the clock gates and
the macro hold.

9 Floorplan
===========

The outline is a rectangle at 1.6:1 with the long edge south, sized for 62%
starting utilization: the standard-cell area after scan conversion plus the
macro area, over the core area. The eight store banks stand in four facing
pairs along the north edge, with the row stage under them, the lanes as
vertical slices below it, the front end in the south-west and vertex_output
in the south-east. The derivation of the outline from the trial synthesis
is in ``doc/floorplan.rst``.

10 Verification
===============

The reference model in ``model/`` takes a packet stream and returns the
vertex stream. ``model/gen_cases.py`` writes the testbench inputs and
expected outputs into ``tests/cases/``. The testbench is listed in
``doc/verification.rst``.

11 Sizing
=========

The lane count is set to the value whose placed cell count comes nearest to
86,000. The trial synthesis at L = 1 to 4 (``runs/synthesis.rst``) gave
about 12,400 cells a lane and 13,800 for the rest of the block, so even
L = 4 places about 70,000 cells. L is therefore 4, with 18 macros and a
throughput of two thirds of a vertex per cycle.

12 RTL freeze
=============

The RTL is frozen as of commit ``96519c1``, the four-lane design that the
first whole sign-off run passed with. The outline is fixed with it, at the
62% starting utilization of that netlist, and is given below.

=========  ==============================  ====================
Outline    Size (um)                       Origin (um)
=========  ==============================  ====================
Die        227.502 x 142.290               (0, 0)
Core       220.590 x 137.970               (3.456, 2.160)
=========  ==============================  ====================

A later change to the RTL needs a reason from a report, a review or a
failing test, and is recorded in ``runs/``.

Release 1.1 adds the orientation flag as a functional ECO on the routed
layout of release 1.0. The frozen RTL and the release 1.0 flow stay as they
are. The RTL, model and test changes are the patch
``eco/orientation_flag.patch``, which the build applies to a copy of the
sources, and the layout change is the scripted ECO stage described in
``runs/eco_1.rst``.

13 Speed grade 1.6 GHz
======================

GPU parts that pair with LPDDR5X-9600 run the GPU clock plan at one sixth
of 9,600 MT/s, so their Bullfinch runs core_clk at 625 ps (1.6 GHz). This
speed grade is release 1.3 of the block, and its sign-off configuration,
build folder and views carry the level name ``bullfinch_1600``. It takes
the place of the 1.422 GHz block in the shader cluster, so it keeps the top
module ``bullfinch``, the ports, pins, pin order and outline of section 12,
the 18 macros, and the function, testbench and cases of release 1.1. It is
implemented anew from the RTL of release 1.1, with the flow settings of
``flow/settings_1600.tcl`` over those of the block and the constraints of
``constraints/bullfinch_1600/``. The releases at 1.422 GHz are not changed
by it.

Every cycle of the grade behaves as at 1.422 GHz, so the latency of 23
cycles and the throughput of four vertices every six cycles hold at both
clocks. Four vertices every six cycles are 666.7 vertices per kcycle, so
the sustained vertex rate is 948.0 vertices per microsecond at 1.422 GHz
and 1,066.7 at 1.6 GHz.

The figures that differ between the grades are listed below. The port
budgets keep their shares of the period, and the macro power for the drop
analysis scales with the clock, because the macros' power is dynamic.

=================================  =====================  =====================
Figure                             1.422 GHz              1.6 GHz
=================================  =====================  =====================
core_clk in mode ``func``          703 ps                 625 ps
cmd_valid, cmd_type, cmd_data in   281 ps (40 %)          250 ps (40 %)
cmd_ready out                      281 ps (40 %)          250 ps (40 %)
vtx_ready in                       352 ps (50 %)          312.5 ps (50 %)
vtx_valid, vtx_data, vtx_tag out   316 ps (45 %)          281.25 ps (45 %)
scan ports in mode ``func``        281 ps (40 %)          250 ps (40 %)
fakeram_256x64 for the drop        1.5 mW                 1.69 mW
fakeram7_128x64 for the drop       0.8 mW                 0.90 mW
sign-off configuration             ``bullfinch.toml``     ``bullfinch_1600.toml``
=================================  =====================  =====================

The uncertainty (21 ps setup, 8 ps hold), the derates, the port drivers and
loads, the 150 ps bound from core_rst_n into its synchronizer, mode
``shift`` at 5.0 ns, the SLVT cap of 35 %, the 60 ps clock-pin slew and
the 3 % drop are the same in both grades. The block's share of the
vtx_ready path falls from 351 to 312.5 ps, and the time in which the
stall register must reach every clock-gate enable falls from 682 to
604 ps after the setup uncertainty. The stall register still lies beside
the vtx_ready pin, and no stage is added on either segment.

14 Compact derivative
=====================

GPU parts that need die area back carry the compact derivative, first
released as release 1.4 of the block, whose sign-off configuration, build
folder and views carry the level name ``bullfinch_compact``. Release 1.4
has the function, testbench and cases of release 1.1, the clock, modes,
constraints and limits of section 1, the 18 macros at L = 4, the top
module ``bullfinch``, the ports of section 2 and the pin order of
``doc/bullfinch.pins``. Its die takes at most 90 % of the die of section
12, 29,134 um2, still a rectangle at 1.6:1 with the long edge south, so
its starting utilization (69.44 %) follows from the die and not from the
62 % of section 9. It is implemented anew from the RTL of release 1.1,
with the flow settings of ``flow/settings_compact.tcl`` over those of the
block, and carries spare gate groups for a later metal-only fix. Its
outline, macro places, pin pitch, supply straps and spare cells are
derived in ``doc/floorplan.rst`` section 9. Release 1.6 (section 16)
keeps them.

15 Metal-only fix of the slot wrap
==================================

Release 1.5, level name ``bullfinch_compact-eco1``, is release 1.4 with
one functional change. A patch load after beat 5 of slot 84 wraps the
slot to 0 and now also changes the load set, so that a LOAD_TARGET write
followed by 170 patches fills both sets (``doc/interface.rst`` section 3
and rows M12 to M14). The change is one term in the front end's register
block: the set register is inverted when the beat that wraps the slot
leaves the input buffer. That register is clocked through the same
clock gate as the slot and beat registers, whose enable is high in every
cycle in which a patch beat leaves, so the wrap beat itself loads the new
set. Its store write still takes the old set, because the write and the
set register change at the same edge.

The change is made in metal on release 1.4's layout. The new logic of
the set register's D input takes four spare gates of one group (a NOR2,
a NAND2, a second NOR2 and the AO22), and only the nets that it changes
are routed again, on V1 to M4. No cell is added, moved, resized or
removed, and the masks below V1 and above M4 are those of release 1.4.
``doc/floorplan.rst`` section 9.5 lists the gates used and left, and
``runs/compact_eco_1.rst`` records the fix.

The change needs no new register, so every register of the function stays
in its scan chain and the block stays full scan. A later fix that needs
state could only take a spare flop, which is a plain DFFHQNx1 on core_clk
outside the chains, and would then cost full scan unless a chain is
rewired through it.

16 Release 1.6
==============

Release 1.6 is the compact derivative of section 14 with the function of
release 1.5 and the macro hold of section 8. It is laid out anew from the
frozen RTL with ``eco/orientation_flag.patch``, ``eco/load_set_wrap.patch``
and ``eco/macro_hold.patch`` applied in that order to a copy of the
sources, by the flow and settings of release 1.4. Its cell name, ports,
pin order, outline and pin shapes are those of releases 1.4 and 1.5, and
in functional operation it behaves as release 1.5, cycle for cycle.

Releases 1.0 to 1.5 have no macro hold. Their chip enables are held low
only while scan_en is high, so after a shift the first edges with scan_en
low can write a macro word with the address and data that the pattern
left in its channel or table registers, even with core_rst_n held low.
``doc/release.rst`` lists them with this fault.
