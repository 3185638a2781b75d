..
   ===========================================================================
   interface.rst
   Bullfinch ports, packets, registers and ordering
   ===========================================================================

==========================
Bullfinch interface
==========================

1 Command interface
===================

One packet is transferred in every cycle in which cmd_valid and cmd_ready
are both high at the rising edge of core_clk. cmd_valid may fall, and
cmd_type and cmd_data may change, in any cycle without a transfer.
cmd_type selects the packet and cmd_data carries its fields. Packets are
processed in the order in which they are accepted, and each packet takes
effect exactly once.

The packet types are listed below.

========  =================  =================================================
cmd_type  Packet             Effect
========  =================  =================================================
0         register write     writes one control register
1         patch load         writes two store words of the load target
2         weight-table load  writes one entry of every table pair
3         evaluate           returns L vertices of one patch
========  =================  =================================================

1.1 cmd_ready
-------------

cmd_ready is driven from a register and does not depend on any input in the
same cycle. The front end holds a two-entry input buffer, so a packet that
is accepted while cmd_ready is high is never dropped, except by a reset
(section 7, case M11).

cmd_ready is high in a cycle only if every condition below holds.

* The internal reset is not asserted and was not asserted in the cycle
  before.
* The stall signal was low in the cycle before.
* At most one packet waits in the input buffer.
* No window runs, or the running window is in phase 4 or 5.
* No evaluate has been accepted whose window has not started.

While no window runs and no packet waits, cmd_ready is high, so register
writes and loads stream at one packet per cycle. Under back-to-back
evaluates one other packet is taken per window, in phase 4, and the next
evaluate in phase 5.

2 Register write (type 0)
=========================

The fields of a register write are given below.

=============  ==========================================
cmd_data bits  Field
=============  ==========================================
3 to 0         register address
31 to 16       value
others         ignored
=============  ==========================================

The registers are listed below. A write to any other address has no effect.
No register can be read back.

=======  ============  ======  ===========  ====================================
Address  Name          Bits    Reset        Function
=======  ============  ======  ===========  ====================================
0        LOAD_TARGET   6:0     0            slot of the next patch load (above 84 is clamped to 84)
                       7       0            set of the next patch load
1        WEIGHT_INDEX  6:0     0            entry of the next weight-table load
=======  ============  ======  ===========  ====================================

A write to LOAD_TARGET also sets the patch-load beat counter to 0. From
release 1.5 the set of the next patch load also changes when the slot
wraps from 84 to 0 (section 3).

3 Patch load (type 1)
=====================

A patch is loaded by six patch-load packets (beats 0 to 5). Beat b writes
coordinate c = b / 2 (x, y, z) of rows r = 2 (b mod 2) and r + 1 of the
load target, into banks r and r + 1 of the target set. The fields are
given below.

=============  ===============================================
cmd_data bits  Field
=============  ===============================================
63 to 0        row r, point j in bits 16j+15 to 16j
127 to 64      row r + 1, point j in bits 64+16j+15 to 64+16j
=============  ===============================================

Point j is the control point of column j (the u direction), and row i is
the v direction. Each bank holds one row. Within a bank the word of slot t
and coordinate c is at address 3t + c, so word 255 is unused.

After beat 5 the beat counter returns to 0 and the slot advances by one,
from 84 back to 0. Up to release 1.4 the set does not change at that
wrap. From release 1.5 the set changes with it, from 0 to 1 or from 1 to
0, so that one LOAD_TARGET write can stream 170 patches into both sets.
The first beat after the wrap writes slot 0 of the new set.

4 Weight-table load (type 2)
============================

A weight-table load writes entry WEIGHT_INDEX of every table pair (the row
stage's and each lane's) and then advances WEIGHT_INDEX by one, from 127
back to 0. The fields are given below.

=============  =============================================
cmd_data bits  Field
=============  =============================================
47 to 0        B_j in bits 12j+11 to 12j, j = 0 to 3
95 to 48       B'_j in bits 48+12j+11 to 48+12j
127 to 96      ignored
=============  =============================================

Entry k holds the weights of the domain point k/128. Only entries 0 to 64
are read by an evaluate (``doc/specification.rst`` section 3.2).

5 Evaluate (type 3)
===================

An evaluate returns one vertex for each lane, lane 0 first. The fields are
given below.

=================  ====================================================
cmd_data bits      Field
=================  ====================================================
6 to 0             slot (above 84 is clamped to 84)
7                  set
15 to 8            u index (above 128 is clamped to 128)
23 to 16           exponent offset e, signed
24                 orientation flag from release 1.1, ignored in 1.0
31 to 25           ignored
39+16l to 32+16l   v index of lane l (above 128 is clamped to 128)
47+16l to 40+16l   tag of lane l
=================  ====================================================

The fields of lanes L and above are ignored. The domain point of lane l is
(u/128, v_l/128) after clamping.

From release 1.1, an evaluate with the orientation flag at 1 returns the
normal of the negated vector -N in every one of its vertices
(``doc/specification.rst`` section 4). A zero component stays +0.0 and
every other component changes its sign only. Positions and tags do not
change, and an evaluate with the flag at 0 returns exactly what release 1.0
returns. The flag belongs to its own evaluate, so evaluates with different
flags may follow each other back to back, under any backpressure and across
a reset. Release 1.0 ignores bit 24.

6 Vertex interface
==================

One vertex is transferred in every cycle in which vtx_valid and vtx_ready
are both high. vtx_valid is driven from a register. vtx_ready may be held
low until vtx_valid is high, at the cost of at least one stall cycle per
vertex (``doc/specification.rst`` section 6), and it may change in any
cycle. The vertex fields are given below.

=================  =========================
Bits               Field
=================  =========================
vtx_data 31:0      P_x, FP32
vtx_data 63:32     P_y
vtx_data 95:64     P_z
vtx_data 127:96    N_x
vtx_data 159:128   N_y
vtx_data 191:160   N_z
vtx_tag            tag of the lane
=================  =========================

Vertices leave in the order of their evaluates, and within one evaluate in
lane order. vtx_data and vtx_tag hold while vtx_valid is high and
vtx_ready is low.

7 Meetings of requests
======================

Every case in which two requests meet on one address or resource is listed
below with its outcome. The rule behind all of them is that an evaluate
sees exactly the loads accepted before it and none accepted after it.

=====  =========================================  =================================================
Case   Meeting                                    Outcome
=====  =========================================  =================================================
M1     patch load after an evaluate, same set     The load waits in the input buffer until the
       and slot                                   evaluate's bank reads have issued. The evaluate
                                                  returns the old patch.
M2     patch load before an evaluate, same set    The evaluate returns the new patch. A partly
       and slot                                   loaded patch gives its new and old words mixed.
M3     patch load to the other set during a       Proceeds in the next free write cycle of that
       window                                     set and does not wait for the window.
M4     patch load to the active set during a      Written in an odd cycle of the window, between
       window                                     the reads of two evaluates. A load taken in
                                                  phase 4 during a stall waits one cycle.
M5     weight-table load after an evaluate        The load waits until no accepted evaluate has a
                                                  table read left to issue. The evaluate uses the
                                                  old entry.
M6     weight-table load before an evaluate       The evaluate uses the new entry.
M7     LOAD_TARGET write between beats of a       Later beats go to the new target from beat 0.
       patch load                                 Words already written stay.
M8     WEIGHT_INDEX write during evaluates        Affects only later weight-table loads.
M9     backpressure in any cycle of a window      The pipeline holds. The vertices and their order
                                                  do not change, and none is lost or repeated.
M10    evaluate of a slot or entry never loaded   The vertex is computed from whatever the macros
                                                  hold, which is undefined after power-up.
M11    reset during traffic                       No packet accepted before the internal reset
                                                  gives a vertex, and every vertex not yet
                                                  transferred is discarded. Macro contents are
                                                  kept. Every load that has left the input
                                                  buffer is written. The packets still in it
                                                  when the internal reset arrives, at most two,
                                                  are dropped, however long a stall has held
                                                  them.
M12    patch load after the slot wrap, from       A load to its new set in every rule above. It
       release 1.5                                waits for a window of that set as in M1 and M4,
                                                  and proceeds during a window of the other set
                                                  as in M3. An evaluate of the new set's slot 0
                                                  that waits for its reads returns the old patch.
M13    LOAD_TARGET write between the beats of     Between the beats, later beats go to the new
       slot 84, or right after its beat 5, from   target from beat 0 and the set does not change.
       release 1.5                                Right after beat 5 the set has already changed,
                                                  and the write then sets slot, set and beat.
M14    reset during the beats of slot 84, or in   Set, slot and beat counter return to 0, as after
       the first cycle after the wrap, from       any reset (M11). A set changed by the wrap is
       release 1.5                                not kept.
M15    packets offered while scan_en is high or   None takes effect, whatever cmd_ready shows,
       before the reset that follows a shift      and no vertex shown then is a result. Macro
       has ended, from release 1.6                contents are kept through the shift and the
                                                  reset, which must come after the last shift
                                                  edge (``doc/integration.rst`` section 6).
=====  =========================================  =================================================

8 Reset
=======

While the internal reset is asserted cmd_ready and vtx_valid are low. The
reset sequence and the minimum length of 8 cycles are given in
``doc/specification.rst`` section 7.

9 Speed grades
==============

The 1.6 GHz grade of ``doc/specification.rst`` section 13 has the ports,
packets, registers, ordering and reset of this document, cycle for cycle.
Only the period changes, and with it the time that the top has on each
port, which is given in ``doc/integration.rst`` section 10.

10 Release 1.5
==============

Release 1.5 of the compact derivative differs from release 1.4 only at the
slot wrap of section 3 and in rows M12 to M14 above. Every other packet,
register, meeting of section 7, cmd_ready and the reset are the same,
cycle for cycle. A driver that streams more than 85 patches after one
LOAD_TARGET write sees the 86th land in slot 0 of the other set, where
release 1.4 overwrites slot 0 of the same set.
