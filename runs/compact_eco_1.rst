..
   ===========================================================================
   compact_eco_1.rst
   Release 1.5: the metal-only fix of the slot wrap
   ===========================================================================

====================================
Metal-only fix, release 1.5
====================================

Release 1.5 changes the load set at the slot wrap on the layout of release
1.4 (run 20, final DEF sha256 ``888dabcd...``) in metal alone. The patched
sources (``eco/load_set_wrap.patch`` after ``eco/orientation_flag.patch``)
are synthesized by the derivative's script, the changed logic is mapped
onto spare gates of run 20 by ``flow/spare_map.py``, and only the nets
that change are routed again, by ``flow/metal_fix_route.tcl`` and
``flow/splice_def.py``, on V1 to M4 among the fixed wires of every other
net. ``flow/metal_fix_finish.tcl`` checks and times the result. The whole
fix, ``make fix-finish`` with eight threads, takes about one minute after
release 1.4's layout. Run 21 is the layout of release 1.5, final DEF
sha256 ``3de7dbf1...``.

1 Estimate
==========

The estimate was made from the patched synthesis and run 20 before the
layout. The patched RTL adds one term to the front end's register block,
so the set register (``u_front_end.load_set``) is inverted by the beat
that wraps the slot. Its clock gate (``u_register_gate``) is enabled by
``pop & ~head_evaluate | rst``, which is high whenever a patch beat leaves
the input buffer, the wrap beat included, so the enable needs no change.

The cone comparison of the two netlists (random simulation with 32,768
patterns, since the wrap needs eleven register bits to line up) found one
changed register input, ``u_front_end.load_set/D``. Both netlists hold one
copy of the register, and no other register, clock gate, macro input or
output port changes. Tabulated over all 2^18 values of its 18 register
outputs and ports, the new D function is a function of eight nets that run
20 already has beside it, of which 32 value combinations occur. The
patched synthesis itself builds it from AO21, AO21, AO32 and INV.

The nets that the new logic reads are listed below, from run 20's layout.

=============  ====================================================  ==============
Net            Function                                              Wires
=============  ====================================================  ==============
``_016217_``   not (load_word = 254), the slot-84 compare            M2, M3
``_044404_``   not (LOAD_TARGET write or reset)                      M2
``_044406_``   not (patch beat with load_upper, LOAD_TARGET, reset)  M2 to M4
``_044426_``   the old D input, from AO32 ``_101188_``               M2, M3
``_010359_``   load_set QN                                           M2 to M6
``_017680_``   bit 23 of the head packet (the written set)           M2 to M5
=============  ====================================================  ==============

The last two carry wires on M5 and M6, which the fix must not touch, so
the mapping reads them only where no circuit does without them. An exact
search over the gate types of one spare group found no circuit of one to
three gates and the four-gate circuit below, from the first four nets:
wrap = not A and not N and K, and D = old D xor wrap.

==========  =====================================  =================
Spare       Function                               Net driven
==========  =====================================  =================
NOR2x1      not (N or A)                           ``wrap_fix_1``
NAND2x1     not (``wrap_fix_1`` and K)             ``wrap_fix_2``
NOR2x1      not (old D or ``wrap_fix_2``)          ``wrap_fix_3``
AO22x1      ``wrap_fix_3`` and ``wrap_fix_1``, or  ``wrap_fix_4``
            old D and ``wrap_fix_2``               to the D input
==========  =====================================  =================

The nearest group with those gates free is ``spare_86``, whose centre
lies 7.85 um from the register and 1.96 to 9.25 um from the drivers that
it reads. The next groups lie much further: the AO22 of ``spare_82`` is
17.9 um from the register, those of ``spare_78``, ``spare_61`` and
``spare_76`` 35 to 37 um. Four nets are new, two lose pins (the old D net and the group's
tie net) and three gain one, so nine nets are routed again (goal at most
10). On the expected path from ``head_type`` through the LOAD_TARGET
decode, ``_044406_`` and the four gates to the D input, 703 ps leave about
130 ps at SS, and the new hold path is no shorter than the old one
through AO32, about 45 ps at FF. The wires can stay on M2 to M4 with V1
vias onto the cells' M1 pins, so six masks change: V1, M2, V2, M3, V3 and
M4. Nothing in these figures is tight. The one risk seen was the frozen
check's reading of the V1 landing pads (section 4).

2 Layout
========

One layout was made, run 21. Two earlier tries of the route step, made
while the stage was written, failed and are described here because they
shaped it.

* The first mapping read ``_010359_`` (load_set QN) into the AO22, because
  that circuit has the fewest gate inputs. That net runs on M5 and M6, so
  routing it again would have changed those masks. The mapping now leaves
  nets with held wires out of the search unless no circuit exists without
  them, and it found the circuit above.
* The first route step kept the wires of the nets that gain a pin and
  routed a branch from the nearest existing pin, with the net's other pins
  taken off for the session. The router then saw the kept wires touching
  pins of no net and reported 18 shorts and 18 minimum-area markers on M1.
  Every net of the fix now has its wires on M2 to M4 alone and is routed
  again whole.

The route step reads run 20's DEF, makes the fix's connections, and turns
the wires of the 1,252 other nets that come within 12 um of the fix's pins
into fixed special wires. The 80,141 nets outside that window lose their
wires in that session only. The router then took the nine nets on M2 to
M4 to no violation in 1.5 s. The step fails when a fix net has a shape on
a held layer or leaves the window. The splice puts the nine routed nets
into run 20's DEF and fails if anything outside the NETS section differs.
The finish step reads the result and found every one of the 229,444
instances (cells, taps and fillers) in its place with its master, four
spare gates used, every other spare input still tied and every net
routed.

================  ====  ======  =========================================
Net               Pins  Length  Change
================  ====  ======  =========================================
``_016217_``      3     3.62    gains ``spare_86_6/A``
``_044404_``      3     9.91    gains ``spare_86_4/B``
``_044406_``      12    8.01    gains ``spare_86_6/B``
``_044426_``      3     8.37    loses the D input, gains two spare inputs
``spare_86_tie``  14    5.28    loses ten spare inputs
``wrap_fix_1``    3     3.02    new
``wrap_fix_2``    3     3.20    new
``wrap_fix_3``    2     1.08    new
``wrap_fix_4``    2     7.35    new, drives the D input
================  ====  ======  =========================================

Lengths are in um, from the route step's log.

3 Timing
========

The new paths and the nets that the fix reads were timed with the
hand-off extraction, which equals the sign-off command's, in one OpenROAD
session a corner (``scripts/report_fix_paths.tcl``). The worst slack
through each pin is given below for run 20 and run 21, setup at SS and
hold at FF, in functional mode.

===================================  ==============  ==============  =============  =============
Pin                                  Setup, run 20   Setup, run 21   Hold, run 20   Hold, run 21
===================================  ==============  ==============  =============  =============
``spare_86_6/Y`` to ``spare_86_10``  no path         +134.8 ps       no path        +62.8 ps
``u_front_end.load_set/D``           +288.9 ps       +134.8 ps       +47.0 ps       +62.8 ps
``_075098_/Y`` (N)                   +269.9 ps       +255.7 ps       +76.4 ps       +62.8 ps
``_101166_/Y`` (K)                   +322.2 ps       +231.9 ps       +47.0 ps       +68.3 ps
``_101168_/Y`` (A)                   +171.2 ps       +134.8 ps       +90.2 ps       +92.8 ps
``_101188_/Y`` (old D)               +288.9 ps       +219.3 ps       +47.0 ps       +70.6 ps
===================================  ==============  ==============  =============  =============

The worst new path runs from ``head_type[1]`` through the LOAD_TARGET
decode and ``_044406_`` into the NOR2, NAND2, NOR2 and AO22, 776.2 ps
against 911.0 ps required. Hold on the register's D input rose by 15.8 ps,
because the shortest path now passes two spare gates. No spare buffer was
needed for hold.

The whole layout is compared below with release 1.4. Sign-off figures are
from the run of section 4, the stall path and clock slew from the own
checks.

========================================  ===============  ===============
Figure                                    Release 1.4      Release 1.5
========================================  ===============  ===============
Setup slack, SS, both modes               +23.1 ps         +23.1 ps
Hold slack, FF, both modes                +3.2 ps          +3.2 ps
Power on the workload, TT                 69.97 mW         69.97 mW
Static drop, VDD and VSS                  2.03 %, 1.45 %   2.03 %, 1.45 %
Clock-pin slew, SS                        53.9 ps          53.9 ps
Stall path, pin to register, SS           +162.0 ps        +162.0 ps
Stall path, register to enables, SS       +106.1 ps        +106.1 ps
Stall path, pin to register, hold FF      +16.3 ps         +16.3 ps
Stall path, register to enables, hold FF  +92.8 ps         +92.8 ps
SLVT share                                14.90 %          14.90 %
Cells, spare gates used                   74,940, 0        74,940, 4
========================================  ===============  ===============

4 Masks and sign-off
====================

``scripts/mask_changes.py`` merged every drawing layer of run 20's and
run 21's GDS and compared them. Only the six planned masks differ.

=====  =========  =========  ============  ============
Layer  Added      Removed    Added um2     Removed um2
=====  =========  =========  ============  ============
M1     0          0          0             0
V1     19         15         0.0062        0.0049
M2     23         22         0.0260        0.0962
V2     38         21         0.0123        0.0068
M3     36         10         0.4888        0.0735
V3     48         5          0.0207        0.0022
M4     21         3          0.4640        0.0137
M5-M9  0          0          0             0
=====  =========  =========  ============  ============

V4, V5, V6, V7 and V8 show no change either. With M2 among the held
layers the script fails and exits with 1, as it must.

Two whole sign-off runs were made on run 21. The first, with the bench
runs of the patch before they were folded into twelve, failed ``design``
on the run count (20 runs, at most 12). The second, at commit ``1c9fa0d``
with ``--record``, gave the lines below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 111 s
   PASS  bench        15 of 15 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  mutants      2 of 2 items passed, 391 s
   PASS  equiv        6 of 6 items passed, 403 s
   OPEN  frozen       12 of 13 items passed, 422 s
           fail layer/M1: 7 changes: _044406_ (VIA12 new at 41.391 120.267), ...
   PASS  lvs          7 of 7 items passed, 592 s
   PASS  gatesim      24 of 24 items passed, 908 s
   PASS  drc          3 of 3 items passed, 1037 s
   PASS  rtl          7 of 7 items passed, 1064 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN bullfinch_compact-eco1 (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record

The ``frozen`` check passed ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline``, ``clock_tree`` and the layers M5 to M7 and V4
to V6, and counted no cell added, removed, resized or moved and nine nets
routed again. It fails M1 on seven nets, each with a V1 via at a place
where run 20 had none: the router chose other access points on some pins
than run 20's, and each spare output had no via before. Every such via
lands on an M1 pin of its cell, and its M1 pad (18 x 22 nm) lies inside
that pin, so the merged M1 mask is unchanged, as the table above shows.
A fix that connects the output of a spare gate must put a V1 via on that
output's M1 pin, which run 20 left bare, so no routing of this fix can
pass the check's M1 item. The item stands in ``signoff/pending`` as a
fault of the command, and the mask comparison stands in for it in
``make signoff``. The ``design`` failure of the first run was mended by
folding the wrap cases into the existing runs (section 5).

The fix's wires lie in two windows of sign-off's DRC grid of 22 x 14,
column 4, rows 11 and 12. The whole run judged 62 windows, neither of
them. Further runs of ``--only drc`` with other seeds were started, and
each was stopped once its window clips showed that it judged neither fix
window, except seeds 1 and 6, which ran to the end: seed 1 judged window
(4, 12) and seed 6 both, and both passed. ``scripts/eco_windows.py`` counts
130 of the 308 windows judged by the three runs together, both of the
fix's among them.

CI on a clean checkout of commit ``f60f03e`` built every release's
layout, run 21 among them at its recorded sha256, and passed the fix's
stages in 62 s, its floorplan check in 10 s, its equivalence proof in
27 s, the wrap mutants in 120 s and the sign-off of its function in
291 s, 29 steps in 27 min 13 s in all (``runs/README.rst``).

5 What failed or was not run
============================

* The ``design`` check allows twelve bench runs, and the patch first had
  twenty. The wrap cases now run in the existing runs of the same test,
  and the wrap reset run places both of its resets.
* The ``frozen`` check's M1 item, above.
* The LEF of release 1.5 lists the supply pins first, because the fix's
  layout is read back from DEF. Every pin, signal or supply, has the
  shapes of release 1.4's LEF.
