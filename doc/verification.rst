..
   ===========================================================================
   verification.rst
   Bullfinch reference model, test cases and testbench
   ===========================================================================

===========================
Bullfinch verification
===========================

1 Test case files
=================

``model/gen_cases.py`` runs the reference model and writes every case into
``tests/cases/``. The generated files are committed together with the
generator. Each case NAME has two text files, whose first line is a comment
that starts with ``#`` and names the generator.

The command file ``NAME.cmd`` holds one packet a line.

===========  =========================================================
Column       Content
===========  =========================================================
1            cmd_type, one hexadecimal digit
2            cmd_data, 32 hexadecimal digits, most significant first
===========  =========================================================

The vertex file ``NAME.vtx`` holds one expected vertex a line, in output
order.

===========  =========================================================
Column       Content
===========  =========================================================
1            vtx_tag, 2 hexadecimal digits
2            vtx_data, 48 hexadecimal digits, most significant first
===========  =========================================================

A case that contains a reset is split in two parts, NAME_a and NAME_b. The
packets of part b are sent after the reset. Part b of the reset case loads
every patch and weight entry that it reads. cut_b instead reads what cut_a
left, because the macro contents that survive a reset are its subject.

2 Testbench
===========

The testbench ``tb/bullfinch_tb.sv`` (module ``bullfinch_tb``) holds one
instance of the block, ``dut``, and drives its ports as the patch fetch unit
and the vertex cache would. It sends the packets of a case in file order,
offers each packet until it is accepted, and compares every transferred
vertex with the next line of the expected file. One evaluate gives
``bullfinch_pkg::LANES`` vertices. The bench overrides no parameter, reads
no signal inside the design and writes no file. scan_en and scan_in are held
at 0, except in the scan trials of section 11.

The bench acts once a cycle, at the falling edge of core_clk. It reads the
outputs there, sets the inputs for the next rising edge, and counts a
transfer at that edge when valid and ready are both high. Cycle n is the
cycle that ends at the n-th rising edge, and every latency and figure is
counted in these cycles. While cmd_valid is low, cmd_type and cmd_data carry
random values. The random stimulus comes from a generator of the bench's own,
seeded by ``+seed``, so that a run takes the same course in every simulator.

2.1 Clock and reset
-------------------

core_clk has the period given by ``+period_ns``, with both half periods
rounded to whole picoseconds, so that 0.703 ns gives 351 and 352 ps. Every
run starts with a reset of the minimum length, core_rst_n low for exactly 8
rising edges, with cmd_valid and vtx_ready low. The first packet is offered
in the cycle in which core_rst_n rises.

2.2 Plusargs
------------

The bench reads the plusargs below.

================  ===============  ===============================================
Plusarg           Default          Meaning
================  ===============  ===============================================
``+test=NAME``    ``workload``     run (section 4), or any case sent with
                                   vtx_ready high
``+case=NAME``    set by the run   case in the case folder, without suffix, or
                                   several separated by commas, which are sent
                                   one after another without a reset
``+seed=N``       1                seed of the bench's random generator
``+cases=DIR``    ``tests/cases``  folder of the case files
``+period_ns=T``  0.703            core_clk period in ns
================  ===============  ===============================================

3 Checks
========

Every run applies the checks below. A failure prints a line that starts with
``ERROR`` and gives the cycle and the time. The run ends with ``BENCH PASS``,
or with ``BENCH FAIL`` and the first failure.

==================  ===========================================================
Check               Rule
==================  ===========================================================
Vertex data         The tag and all 192 data bits of every transferred vertex
                    equal the next expected vertex.
Vertex count        Exactly the expected vertices arrive, and none in the 40
                    cycles after the last one.
Hold                After a cycle with vtx_valid high and vtx_ready low,
                    vtx_valid is still high and vtx_data and vtx_tag are
                    unchanged.
Known outputs       vtx_valid and cmd_ready are 0 or 1 from the third cycle of
                    the first reset on (four-state runs).
Reset               vtx_valid and cmd_ready are low from the third cycle after
                    the cycle in which core_rst_n falls to the second cycle
                    after the cycle in which it rises. cmd_ready is also low
                    in the next cycle and high in the one after that.
Vertex origin       After a reset, vtx_valid stays low until an evaluate has
                    been accepted.
Stall rule          cmd_ready is low in the cycle after a stall cycle, which
                    is one with vtx_valid high after a cycle with vtx_ready low.
Window rule         cmd_ready is low until four unstalled cycles have passed
                    after an evaluate accept, because the window of that
                    evaluate cannot reach phase 4 sooner.
Latency             In runs without backpressure every evaluate gives its
                    first vertex within 24 cycles (section 5).
Watchdog            A run fails after 400 cycles without a transfer while
                    packets or vertices are outstanding, and after 100,000
                    cycles.
==================  ===========================================================

The reset window counts the three edges of the synchronizer and the reset
registers from the first edge that samples core_rst_n low, so the internal
reset can act from the third cycle after the fall and ends two cycles after
the rise. cmd_ready may rise only when the internal reset was also not
asserted in the cycle before, which keeps it low one cycle longer, and it
must rise by the fourth cycle after core_rst_n rises, when no stall or
packet holds it. The hold check includes vtx_valid, because a vertex that is
withdrawn before its transfer is lost.

4 Runs
======

The bench entry of ``design.json`` lists the eleven runs below. Each runs
from the project root with ``+period_ns=0.703`` added last. The last column
names the design review finding (``doc/design_review.rst``) or the meeting
of requests (``doc/interface.rst`` section 7) that the run covers.

==========================================  ==================  ==========================================  =================================
Plusargs                                    Cases               Stimulus                                    Covers
==========================================  ==================  ==========================================  =================================
``+test=workload``                          workload            cmd_valid high while packets remain,        DR-1, DR-5, DR-10, figures
                                                                vtx_ready high
``+test=random +seed=1``                    random              idle gaps of 1 to 10 cycles before 40% of   M9, no vertex lost or repeated
                                                                packets, vtx_ready random (section 4.2)
``+test=random +seed=2``                    random              as above, other seed                        M9
``+test=patterns +case=workload,leading``   workload, leading   every non-zero vtx_ready pattern of         M9, DR-4
                                                                period 1 to 4, 12 cycles each, from the
                                                                first evaluate of each case
``+test=stalls +case=random,reloads``       random, reloads     vtx_ready low for 1, then 2 cycles,         DR-4, M4 under a stall
                                                                starting 0 to 5 cycles after an
                                                                evaluate accept, each trial on a new
                                                                one, in each case
``+test=late_ready +case=workload``         workload            vtx_ready raised only after vtx_valid has   R2-1, vtx_ready waits for
                                                                been high for 1 to 3 cycles, lowered        vtx_valid, must not hang
                                                                after every transfer
``+test=hazards``                           hazards             vtx_ready high, no gaps                     M1 to M8, every bit
``+test=edges +case=edges,leading``         edges, leading      vtx_ready high, no gaps                     DR-6, every bit
``+test=reset +seed=1``                     reset_a, b, cut_a,  section 4.1                                 DR-3, M11, access in the first
                                            b                                                               cycle after reset
``+test=reset +seed=2``                     reset_a, b, cut_a,  as above, other reset points                DR-3, M11
                                            b
``+test=gaps +case=workload +seed=1``       workload            idle gaps that offer loads and evaluates    DR-1, latency at every offset
                                                                1 to 7 cycles after an evaluate accept,
                                                                vtx_ready high (section 4.3)
==========================================  ==================  ==========================================  =================================

DR-1 is covered by the largest latency over every evaluate, with loads
between back-to-back evaluates. DR-5 is covered by a new patch, u and v in
every back-to-back window of the workload, and DR-10 by its set switch
inside the measured interval. The stall trials use the random case because
under back-to-back evaluates the output register is occupied at fixed phases
of every window, and a stall can only start while it holds a vertex. The
random spacing of the evaluates moves that relation. The trials are then
repeated on the reloads case, whose back-to-back evaluates hold the output
register in phases 3, 4, 5 and 0, so that a patch load to the set being
read is taken during a stall in phase 4 (M4), in each set. The vtx_ready
patterns start at the first evaluate of each case, so that they meet the
back-to-back evaluates of the workload and the weight load in every window
of the leading case.

4.1 Reset run
-------------

The reset run goes through the steps below.

1. reset_a is sent with vtx_ready high until a random number of its
   vertices, from one to half of them, has arrived. Packets must still
   remain, or the run fails.
2. vtx_ready falls 1 to 3 cycles before core_rst_n falls, and stays low
   until 10 cycles after the cycle in which core_rst_n rises. core_rst_n is
   low for 8 cycles. The next reset_a packet is still offered in the first
   three cycles of the reset.
3. reset_b is offered from the cycle in which core_rst_n rises.
4. With vtx_ready random, a second reset of 8 cycles falls at a random point
   of reset_b, which is then sent again from its start.
5. With vtx_ready high, five trials send cut_a up to its last packet, a
   weight load of entry 24. The load is offered from the cycle before the
   one in which core_rst_n falls, in the first trial, to the third cycle
   after it, in the last, and a reset of 8 cycles follows. cut_b then reads
   entry 24.

The vertices before the first reset must be a prefix of ``reset_a.vtx``,
those between the resets a prefix of ``reset_b.vtx``, and those after the
second reset exactly ``reset_b.vtx``. Each trial must give exactly
``cut_b.vtx``. A load accepted in the last cycles before the internal reset
may or may not be written (``doc/specification.rst`` section 7), and cut_b
gives the same vertices either way, but not when the row stage's table pair
and the lanes' pairs disagree about the load.

4.2 Random backpressure
-----------------------

vtx_ready is drawn in spans of 20 to 80 cycles, each with one of the rates
1/4, 1/2, 3/4, 7/8 and 1, and spans of 4 to 19 cycles are held low. Gaps in
the command stream are drawn for each packet.

4.3 Command gaps
----------------

After an evaluate, the gap before the next load or evaluate steps through 0
to 6 cycles in turn, so the packet is offered 1 to 7 cycles after the accept
and meets every phase of the window. The run fails unless loads and
evaluates were both offered at every distance from 1 to 6 cycles. Other gaps
are 0 to 3 cycles, and one in 16 is 12 to 23 cycles, which lets the block go
idle. Because cmd_ready opens only in phases 4 and 5 of a running window, a
packet offered early in a window waits, and it is accepted where the block
allows.

5 Figures
=========

The workload run prints the figures below, and every run prints the cycle
count. Sign-off reads the lines ``FIGURE name value``, and takes
``cycles`` as bench_cycles.

=======================  =====================================================  ==============
Figure                   Definition                                             Limit
=======================  =====================================================  ==============
``vertices_per_kcycle``  1000 (V - 1) divided by the cycles from the first to   at least 500
                         the last vertex beat, rounded down, for V vertices
``eval_latency_cycles``  largest, over every evaluate, of the cycles from its   at most 24
                         accept to the first cycle with its lane 0 vertex on
                         vtx_valid
``cycles``               cycles simulated in the run                            none
=======================  =====================================================  ==============

vertices_per_kcycle counts the V - 1 beat intervals over the span from the
first to the last beat, so the two idle cycles of the last window are left
out. On the workload (63 back-to-back windows) it counts 251 intervals over
375 cycles, which gives 669, above the pipeline rate of four vertices every
six cycles (666.7 per kcycle). The workload run fails when a figure misses
its limit.

6 Running the bench
===================

``scripts/run_bench.sh`` builds the bench with Verilator (``--binary
--timing``) in ``build/bench`` and runs every run of ``design.json``. It
prints one line a run with its time and figures, and a closing line with the
counts of passed and failed runs. ``--only TEXT`` keeps the runs whose
plusargs contain TEXT. A run passes when its last line of its own is
``BENCH PASS`` and it prints no failure, error or failed assertion.

The simulation uses the models below.

=====================  =========================================================
Cell or macro          Model
=====================  =========================================================
fakeram_256x64         the PDK's model, copied into ``build/bench`` with its
                       write changed from an OR into the old word to a plain
                       write, as in the sign-off simulation
fakeram7_128x64        ``tb/models/fakeram7_128x64.sv``
ICGx1_ASAP7_75t_R      the PDK's standard-cell model
=====================  =========================================================

The four-state runs use the same file list and are started from ``tools/``
(``tools/README.rst``).

7 Results
=========

The table below gives the runs on the RTL and cases at four lanes of commit
``659c089``. Every run passed in Verilator and in the four-state simulator,
with the same cycle counts, and the eleven runs took 0.6 s together in
Verilator.

==========================================  ======  ======  =================================
Run                                         Result  Cycles  Figures
==========================================  ======  ======  =================================
``+test=workload``                          pass    628     vertices_per_kcycle 669,
                                                            eval_latency_cycles 23
``+test=random +seed=1``                    pass    1107
``+test=random +seed=2``                    pass    988
``+test=patterns +case=workload,leading``   pass    1438
``+test=stalls +case=random,reloads``       pass    835
``+test=late_ready +case=workload``         pass    1402
``+test=hazards``                           pass    493
``+test=edges +case=edges,leading``         pass    1121
``+test=reset +seed=1``                     pass    1039
``+test=reset +seed=2``                     pass    1008
``+test=gaps +case=workload +seed=1``       pass    1148
==========================================  ======  ======  =================================

The bench sees only the ports, so the reset term in the clock-gate enables
of the front end, the row stage and the lanes cannot be told from its
absence. vtx_valid falls at the start of the internal reset, the stall then
ends, and every gate opens while the reset is still asserted. The output
register's own reset is observed by the reset run.

8 Mutation analysis
===================

Sign-off draws mutants of the RTL, 30 over all modules and 20 in the control
logic, and counts a mutant as caught when a run of the bench fails on it.
The bars are 26 of 30 and 14 of 20. A survivor is answered with a test that
fails on it, or, where no sequence at the ports that the specification
allows can show it, with the reason. The default draw and the draws of
seeds 2 and 3 were run, and their scores are given below. Draws 1 and 2
were first run with the bench of commit ``08cac5c``, and draw 3 with the
leading case already in the edges run. The final column is for commit
``659c089``.

=====  =======  =============  =============  ===============  ===============
Draw   Seed     All, first     All, final     Control, first   Control, final
=====  =======  =============  =============  ===============  ===============
1      default  25 of 30       26 of 30       17 of 20         17 of 20
2      2        28 of 30       29 of 30       14 of 20         15 of 20
3      3        26 of 30       27 of 30       20 of 20         20 of 20
=====  =======  =============  =============  ===============  ===============

8.1 Survivors
-------------

Each survivor is listed below with its number in the draw's mutant list. The
mutant was rerun with its own command from the draw's output, on a bench
built with the current testbench. A run named in the last column fails on
the mutant and passes on the RTL. A weakness (section 8.2) gives the reason
for a survivor that no allowed port sequence shows.

=====  ======  ==================================================  ==================================
Draw   Number  Mutant                                              Verdict
=====  ======  ==================================================  ==================================
1      5       ``row_stage.sv:119``, part_valid set during reset   W2
1      14      ``lane.sv:103``, lane 3 product_valid set during    W1
               reset
1      17      ``weight_table.sv:51``, lane 2 read_done stuck at   W4
               1
1      23      ``lane.sv:103``, lane 1 cross_valid set in every    W1
               cycle outside reset
1      32      ``fp32_convert.sv:35``, lane 1 normal converter A,  caught by ``+test=edges
               leading one at bit 15 counted 4 too few             +case=edges,leading`` and
                                                                   ``+test=patterns
                                                                   +case=workload,leading``
1      90      ``lane.sv:103``, lane 0 broadcast_valid set during  W1
               reset
1      107     ``lane.sv:103``, lane 2 convert_valid not reset     W1, W3
1      108     ``row_stage.sv:119``, half_valid set during reset   W2
2      0       ``weight_table.sv:52``, lane 1 read_done set        W4
               during reset
2      10      ``bullfinch.sv:78``, rst_row stuck at 0             caught by both ``+test=reset``
                                                                   runs, in the cut trial whose
                                                                   load is offered two cycles
                                                                   after core_rst_n falls
2      91      ``weight_table.sv:51``, lane 3 read_done inverted   W4
2      97      ``command_front_end.sv:216``, window_set loads      caught by ``+test=stalls
               only during reset                                   +case=random,reloads``
2      98      ``lane.sv:102``, lane 2 cross_valid stuck at 1      W1
2      100     ``lane.sv:500``, lane 0 cross-product operands      W5
               loaded in every phase
2      102     ``row_stage.sv:119``, pair_valid set during reset   W2
2      108     ``row_stage.sv:119``, half_valid not reset          W3
3      1       ``row_stage.sv:62``, quotient bit 15 stuck at 1 in  W6
               the low saturation compare
3      5       ``bank_channel.sv:114``, row 0 capture_valid not    W3
               reset
3      9       ``bullfinch.sv:78``, rst_store stuck at 0           W7
3      25      ``weight_table.sv:175``, lane 2 table output        caught by ``+test=patterns
               register loads in every cycle                       +case=workload,leading``
=====  ======  ==================================================  ==================================

8.2 Weaknesses
--------------

The remaining survivors cannot be shown at the ports, for the reasons below.

W1
   A valid bit of one lane. A vertex leaves only in a cycle in which the
   res_valid of every lane is high, so a token that one lane alone carries
   never leaves. The registers that it loads belong to that lane, and every
   window loads each of them in its own phases before it reads it.

W2
   A row-stage valid bit set during reset. The reset clears the window phase
   ahead of the valid bits, so after a reset of 8 cycles the extra token
   carries phase 0. Its loads are those of a phase-0 cycle, which the next
   window repeats before any use. It carries an older phase, and can give an
   extra vertex, only after a reset of at most 6 cycles for part_valid, 5
   for pair_valid and 4 for half_valid. A copy of the bench with shorter
   resets showed exactly these limits, but the specification allows no
   reset shorter than 8 cycles.

W3
   A valid bit that has lost its reset, but whose source the reset clears in
   its first cycle. The bit is clear from the second reset cycle on.

W4
   The output register of a lane's weight table. The lane takes the table
   output into its weight registers at the end of cycle 7 of the window
   (``doc/specification.rst`` section 5). The macro is read at the end of
   cycle 2, and its output changes next at the end of cycle 6 at the
   earliest, by the write of a weight load taken during a stall in phase 4.
   An output register that also loads in other cycles, but only while the
   pipeline advances, therefore still holds the window's weights in
   cycle 7. A copy of the RTL whose lane tables all load in every advancing
   cycle passed every run, and also the leading case, with a weight load in
   every window, under stall trials, patterns and random backpressure. The
   same change in the row stage's table, which feeds the multipliers
   directly until cycle 9, failed every run. A register that also loads
   during stalls is caught (draw 3, number 25).

W5
   The operand registers of the cross product. An operand loaded in phases
   0 to 2 is replaced in phase 3, and the cross multiply takes operands only
   in the cycle after phases 3, 4 and 5.

W6
   The low saturation compare of a row partial. Whether the 21-bit quotient
   is below -2^17 depends only on its bits 20 to 17, so bit 15 cannot change
   the result. The mutant is equivalent, but sign-off did not prove it
   within its time limit.

W7
   The control-point store without reset. It then still writes a patch beat
   that the front end hands over in the first cycle of the internal reset.
   That beat was accepted in the last cycle before the internal reset, and
   such a load may already have written its words (``doc/specification.rst``
   section 7). Both banks of the beat are written together, so the outcome
   is never partial, unlike the weight load of the cut trials.

9 Release 1.1
=============

Release 1.1 adds the orientation flag (``doc/interface.rst`` section 5).
Its RTL, model, cases and bench runs are the patch
``eco/orientation_flag.patch``, which ``make eco-source`` applies to a copy
of the sources in ``build/eco1/src``. The sections above describe release
1.0, whose sources stay as they are.

9.1 Cases
---------

The patched generator adds the cases below. Each is written through the
patched model, and every case of release 1.0 is written again byte for
byte, except ``edges.vtx``. One evaluate of the edges case carries the
filler 0x11 in bits 31 to 24, so its four vertices now have inverted normal
signs. Its packets do not change, and the run now also tests the flag with
bits 31 to 25 set.

=================  =========  ==========================================================
Case               Evaluates  Content
=================  =========  ==========================================================
flag_single        9          single evaluates with the flag at 0 and 1, each followed by
                              32 writes to unused registers, bits 31 to 25 set around both
                              values (fillers 0x01, 0xFE, 0x81, 0x80, 0x5A)
flag_stream        64         back-to-back evaluates with one load a window, flags in the
                              order 0000100110101111, which holds every pattern of four
flag_random        40         the random traffic, with bits 31 to 24 drawn at random
flag_zero          50         planar patches (two normal components exactly 0), an
                              all-zero normal, offsets 0, -128, 127, -70 and 60, so that
                              +0 of X = 0 stands beside the signed zeros of underflow
flag_limits        50         normals up to 34,358,820,869 of both signs and offsets that
                              put E at 255, 254, 1 and 0, each with the flag at 0 and 1
flag_leading       40         the leading case with every flag set: each leading-one
                              position 0 to 34 of -N in both normal converters
flag_reset_a, _b   12, 11     reset in mid-traffic with mostly flagged evaluates in
                              flight, then unflagged evaluates of a patch from part a
=================  =========  ==========================================================

9.2 Runs
--------

The sign-off bench takes at most twelve runs, so the patched
``design.json`` adds the new cases to the runs of release 1.0 and adds one
reset run. ``+test=reset`` takes ``+case=NAME`` for the parts ``NAME_a``
and ``NAME_b`` (default ``reset``). The runs and their results on the
patched RTL are given below. All twelve took 0.8 s together in Verilator.

=======================================================================  ======  ======
Plusargs                                                                 Result  Cycles
=======================================================================  ======  ======
``+test=workload``                                                       pass    628
``+test=random +case=random,flag_random +seed=1``                        pass    2236
``+test=random +case=random,flag_stream +seed=2``                        pass    1973
``+test=patterns +case=workload,leading,flag_stream``                    pass    2102
``+test=stalls +case=random,reloads,flag_random,flag_stream``            pass    1919
``+test=late_ready +case=workload``                                      pass    1402
``+test=hazards +case=hazards,flag_single``                              pass    960
``+test=edges +case=edges,leading,flag_zero,flag_limits,flag_leading``   pass    2565
``+test=reset +seed=1``                                                  pass    1039
``+test=reset +seed=2``                                                  pass    1008
``+test=gaps +case=workload,flag_stream +seed=1``                        pass    2009
``+test=reset +case=flag_reset +seed=3``                                 pass    946
=======================================================================  ======  ======

The workload figures are those of release 1.0: 669 vertices per kcycle and
a latency of 23 cycles. On the RTL of release 1.0 every run that holds a
flag case fails, and so does the edges run.

9.3 Mutants of the flag path
----------------------------

Sign-off's draw of mutants need not touch the flag, so
``scripts/flag_mutants.sh`` (in the patch) applies each mutant below to a
copy of the patched RTL and runs the eight runs that hold a flag case. It
fails when the unmutated RTL fails, when a mutant's edit changes nothing,
or when a mutant survives. Every mutant was caught.

=====================  ==========================================================  ===========
Mutant                 Change                                                      Runs failed
=====================  ==========================================================  ===========
flag_bit_25            flag taken from bit 25                                      8 of 8
flag_any_bit           flag taken as the OR of bits 31 to 24                       4 of 8
normal_negate_off      negate at 0 in both normal converters                       8 of 8
normal_a_off           negate at 0 in converter A only                             8 of 8
normal_b_off           negate at 0 in converter B only                             8 of 8
skip_start_stage       lane_flip loads eval_flip                                   8 of 8
skip_lane_stage        position_flip loads start_flip                              7 of 8
skip_normal_stage      normal_flip loads lane_flip                                 7 of 8
extra_stage            one more flag register, the previous evaluate's flag used   8 of 8
signed_zero            X = 0 gives the negate bit as sign                          1 of 8
sign_or                sign_q OR negate in place of XOR                            8 of 8
infinity_unflipped     overflow ignores the flag                                   1 of 8
flush_unflipped        underflow ignores the flag                                  1 of 8
position_flipped       the position converter negates too                          8 of 8
=====================  ==========================================================  ===========

The three mutants that one run catches are each caught by both the
flag_zero and the flag_limits case when those run alone. The script took
about two minutes with four threads.

10 Release 1.5
==============

Release 1.5 changes the load set at the slot wrap (``doc/interface.rst``
sections 3 and 10). Its RTL, model, cases, bench runs and mutant script
are the patch ``eco/load_set_wrap.patch``, which ``make fix-source``
applies after ``eco/orientation_flag.patch`` to a copy of the sources in
``build/compact_eco1/src``. The sources of the project and the bench of
release 1.1 stay as they are.

10.1 Cases
----------

The patched generator adds the cases below, written through the patched
model. It writes ``edges`` and ``flag_random`` again, because their
traffic crosses the wrap. The edges case now evaluates slot 0 of set 0
after its wrap, and some of the random case's later patches land in the
other set. Every other case of release 1.1 is written again byte for
byte.

============  =======  =========  ========================================================
Case          Beats    Evaluates  Content
============  =======  =========  ========================================================
wrap_stream   1038     170        one LOAD_TARGET write, then 173 patches through the wrap
                                  from set 0 to 1 (86th patch) and back (171st), then an
                                  evaluate of every slot of both sets, each slot with its
                                  own points, at domain points with no zero weight
wrap_window   144      152        eight sections, both wrap directions, in which the wrap
                                  beat meets back-to-back windows of the new set, of the
                                  old set, of both in turn and of the new set's slot 0
wrap_target   183      52         LOAD_TARGET writes after beats 0 to 4 of slot 84, and
                                  in the first cycle after the wrap, with evaluates of the
                                  targets written
wrap_reset    66, 36   8, 11      part a streams to slot 84 one packet a cycle, part b
                                  starts with two beats from reset state and wraps from
                                  set 0 to 1 and back before its evaluates
============  =======  =========  ========================================================

The testbench takes ``+reset_packet=N`` and ``+reset_packet_b=N``, which
place the first reset of a reset run in the cycle after packet N of part
a is accepted and the second after packet N of part b, where the run
otherwise draws them at random. It fails when a part ends before its
packet. The model's tests hold both numbers of ``design.json`` to the
generator's.

10.2 Runs
---------

The sign-off bench takes at most twelve runs, so the wrap cases join the
runs of release 1.1 of the same test, after that release's cases, which
therefore run cycle for cycle as before. The seed-2 reset run of the base
case now runs the wrap reset case, whose part a is cut by the reset with
beat 5 of slot 84 at the head, and whose part b is reset in the first
cycle after a wrap from set 0 to 1. The runs and their results on the
patched RTL are given below. All twelve pass in Verilator and in four
states, and sign-off's ``gatesim`` ran all twelve on the patched
synthesis and on the fixed netlist of run 21, each from three random
start states and from all ones, and passed all 24.

==========================================================================================  ======  ======
Plusargs                                                                                    Result  Cycles
==========================================================================================  ======  ======
``+test=workload``                                                                          pass    628
``+test=random +case=random,flag_random,wrap_stream +seed=1``                               pass    7455
``+test=random +case=random,flag_stream,wrap_target,wrap_window +seed=2``                   pass    5232
``+test=patterns +case=workload,leading,flag_stream``                                       pass    2102
``+test=stalls +case=random,reloads,flag_random,flag_stream,wrap_window,wrap_target``       pass    3670
``+test=late_ready +case=workload``                                                         pass    1402
``+test=hazards +case=hazards,flag_single,wrap_stream,wrap_window,wrap_target``             pass    4878
``+test=edges +case=edges,leading,flag_zero,flag_limits,flag_leading``                      pass    2565
``+test=reset +seed=1``                                                                     pass    1039
``+test=reset +case=wrap_reset +reset_packet=130 +reset_packet_b=16 +seed=2``               pass    876
``+test=gaps +case=workload,flag_stream,wrap_window +seed=1``                               pass    3712
``+test=reset +case=flag_reset +seed=3``                                                    pass    946
==========================================================================================  ======  ======

Where each required meeting falls was read from the front end's internal
signals in a probe copy of the bench, outside the repository. In run 7 the
stream wraps at cycles 1538 and 2048, and an evaluate of the new set's
slot 0 is accepted in the wrap cycle six times. In run 5 the wrap at cycle
2087 comes in phase 5 of a window of set 1 with the evaluate of slot 0 of
set 1 waiting in the buffer, and the next beat is written after its reads.
In run 3 the beat after a wrap is held by the interlock for 5 and 19
cycles behind windows of the new set. Run 7 takes LOAD_TARGET writes after
beats 1 to 5 of slot 84 and in the first cycle after the wrap. The bench
itself sees only the ports, so these placements rest on the probe, and a
change of an earlier case in the same run can move them without a run
failing.

10.3 Mutants of the wrap
------------------------

``scripts/wrap_mutants.sh`` (in the patch) applies each mutant below to a
copy of the patched RTL and runs the six runs that hold a wrap case, with
the rules of ``scripts/flag_mutants.sh``. Every mutant was caught.

================  ======================================================  ===========
Mutant            Change                                                  Runs failed
================  ======================================================  ===========
no_toggle         the set never changes at the wrap                       6 of 6
every_slot        the set changes at the end of every slot                5 of 6
beat_4            the set changes at beat 4 of slot 84                    6 of 6
from_set_0_only   the wrap sets the set to 1, so 1 stays 1                6 of 6
beats_4_and_5     the set changes at beats 4 and 5 of slot 84             6 of 6
slot_0_beat_0     the set changes one beat late, at beat 0 of slot 0      6 of 6
================  ======================================================  ===========

``every_slot`` escapes the gaps run, whose wrap_window case writes
LOAD_TARGET before every patch. The flag-path mutants of release 1.1 are
all caught on the patched RTL too.

11 Release 1.6
==============

Release 1.6 holds the macros' chip enables from the first shift edge until
the reset after the shift (``doc/specification.rst`` section 8). Its RTL,
cases and bench change are the patch ``eco/macro_hold.patch``, which
``make source`` applies after the patches of releases 1.1 and 1.5 to the
copy of the sources in ``build/bullfinch_compact/src``. The bench tests
row M15 of ``doc/interface.rst`` and the rule of ``doc/integration.rst``
section 6 at the ports: while scan_en
is high and until the reset after it has ended, the block takes no packet,
and the macros keep their contents through the shift and the reset.

11.1 Cases
----------

The patched generator adds the three parts below, and every other case is
written again byte for byte. The model drops the window's packets, as the
rule says. The generator asserts that each window word alone, in any of
the eight banks or in the B or B' macro of any table pair, would change
the vertices of part b.

===========  =======  =========  ==========================================================
Part         Packets  Evaluates  Content
===========  =======  =========  ==========================================================
scan_a       18       2          a weight load of entry 40 and a patch in slot 23 of each
                                 set, then an evaluate of each at u and v index 40
scan_window  8        0          a LOAD_TARGET write and two beats of other data for slot
                                 23 of each set, and a weight load of other data for entry
                                 40, offered in the window
scan_b       10       3          the two evaluates of scan_a first, which must give its
                                 vertices, then loads and an evaluate from reset state
===========  =======  =========  ==========================================================

11.2 Scan trials
----------------

``+scan=NAME`` adds seven scan trials after the reset run, on the parts
NAME_a, NAME_window and NAME_b. Each trial sends scan_a, then holds
scan_en high for 1 to 20 cycles, with scan_in random, while the packets of
scan_window are offered whatever cmd_ready shows, and offers them on as
scan_en falls. core_rst_n falls from 24 cycles before the fall of scan_en
to 12 cycles after it, over the trials, and is held low for 8 cycles (12
in one trial) after both are low. vtx_ready is random in four trials, and
one trial raises scan_en with two vertices still to come. scan_b is then
sent and must give exactly ``scan_b.vtx``. No output is checked from the
rise of scan_en to the second cycle after both scan_en and core_rst_n are
low, and the checks of section 3 apply from then on.

The seed-1 reset run takes the trials (``+test=reset +seed=1
+scan=scan``), which leaves the bench at twelve runs, and now lasts 2,383
cycles instead of 1,039. Every other run keeps its cycle count. All twelve
pass in Verilator and in four states. With the hold reduced to scan_en
(``assign hold = scan_en;`` in ``macro_hold.sv``), or with the RTL of
release 1.5, the scan run fails in the five trials whose internal reset
is not yet asserted when scan_en falls, and the other eleven runs pass.
Sign-off's ``faults`` check plants the first of these in a copy of the
project on every whole run (``tests/cases/macro_hold_removed.patch``,
a change to the patch) and passes only when the bench fails on it.

11.3 Limits of the trials
-------------------------

The RTL has no scan chains, so a trial cannot leave the pending writes
that a shift leaves in the netlist with core_rst_n low throughout. The
two trials in which core_rst_n falls 24 and 3 cycles before scan_en falls
only show that the block recovers. That case is tested on the final
netlist by ``scripts/check_macro_hold.py`` (``doc/checks.rst``), which
shifts a pattern that leaves a write pending in every bank and table
pair. The trials compare one word of each macro through the vertices,
and a hold that releases two or three cycles after the reset still
passes, because the first macro read comes later.
