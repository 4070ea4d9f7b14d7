=================================================
r24: clock leaves padded inside each tree (trial)
=================================================

Run r20's clock tree misses the specification's 80 ps skew because of the
spread inside single gate trees (99 ps under engine 0's gate at global route),
not between the gate groups (within 30 ps of each other). This trial looked
for the cause of that spread leaf by leaf and tried one structural fix: pad
buffers in front of the early leaf buffers of each tree. Every prototype ran
on r20's tree-stage database (``4_cts.odb``) in a scratch session at 2 or 4
threads beside r23's route and ECO; nothing here was committed to the flow,
and the tree stage is as in r20.

Where the spread comes from
===========================

A script in the same form as ``scripts/metrics/clock_groups.tcl`` listed each
leaf buffer of engine 0's gate tree with the arrival at its flops, on r20's
global-route database and the SPEF of a fresh global route (SS)::

    bin  -20: 263     bin  +0: 299     bin +20: 39     bin +50: 2
    bin  -10: 258     bin +10: 130     bin +30: 25     bin +80: 1

    leaf at  56, 88 n 12 arr 351.7 352.2 352.6 hpwl 10 drv clkbuf_3_4_0
    leaf at  25,153 n 13 arr 373.5 373.7 373.8 hpwl  7 drv clkbuf_3_2_0
    leaf at  33,149 n  8 arr 379.6 379.7 379.7 hpwl  6 drv clkbuf_3_3_0
    leaf at 174, 72 n 12 arr 397.0 397.2 397.4 hpwl  9 drv clkbuf_3_5_0
    leaf at 180,141 n 13 arr 409.4 409.8 410.0 hpwl  9 drv clkbuf_3_3_0
    leaf at 152,128 n  3 arr 427.8 435.7 450.7 hpwl 42 drv clkbuf_3_1_0

The flops below one leaf lie within 1 ps of each other (except the last
leaf, whose three flops span 42 um), so the spread is set between the leaves,
by the branches above them. Engine 0's gated flops stand in two places: most
around x 7 to 64 um, and about 70 (output registers) at x 133 to 180 um,
next to the dispatch unit. The builder grows one H-tree over both, and one
level-3 branch, ``clkbuf_3_3_0``, feeds leaves at x 23 um and at x 180 um
over a net about 160 um wide. The latest leaves of the tree are at the far
end of such branches.

Pads in front of early leaves
=============================

The trial gave every leaf buffer that was early for its tree a chain of pad
buffers in front of it, so that the tree's leaves meet a target (the leaf
arrival below which 95% of the tree's flops lie); late leaves were fed from
a nearer net of their tree where one lay within 40 um. Seven prototypes, each
judged by its own rounds and, where it ran to the end, by a fresh global
route of its result and the clock groups table:

=====  ===========================================  ===========================================
Proto  Change                                       Result
=====  ===========================================  ===========================================
p1     BUFx2 and BUFx4f pads, incremental route     engine 0 spread 71.6 ps, engine 3 73.7 ps
p2     wide tree nets (over 60 um) split first      gated groups 50 to 190 ps later, stopped
p3     as p1, a full route each round               spread grew each round, stopped
p4     BUFx12 pads (same input as the leaf)         arrivals climbed 30 to 80 ps a round
p5     as p4 on the placement estimate, legalised   climbed as p4
p6     targets fixed at the first measurement       engine 0 84.1 ps, engine 5 88.1 ps
p7     as p6 on the global route, taps left alone   engine 0 117.6 ps, engine 5 84.3 ps (a leaf swung 130 ps a round)
=====  ===========================================  ===========================================

Three causes were found on the way, each seen in the logs:

- A smaller pad loads its branch net less than the BUFx12 leaf it stands in
  front of, and drives the leaf with a slower edge, so the leaf moved by more
  than the pad's own delay (p1: pads measured 24.1 and 20.7 ps).
- With the target measured again each round, every pad that overshot raised
  the target of the next round (p3 to p5). The BUFx12 pad measured 27 to 30
  ps, a step that cannot meet a window of a few picoseconds.
- Gate and SRAM taps hang on leaf nets of the ungated tree, so a pad in front
  of such a leaf moved a whole gate group (engine 5's gate input at 181.5
  ps in p6, 156.8 ps on r20's global-route database).

Splitting the wide branches (p2) put the long wire on the level above and
made every gated group later, because each split cascaded to the next level
in the following pass.

Fresh global route of p6 (SS, ``clock_groups.tcl``)::

    clock_groups: 16134 flops, arrival min 355.9 mean 389.2 max 490.3 ps, skew 134.4 ps
    g_engine[0].u_engine.u_clock_gate.u_cell  1017  390.9  425.0  474.9  84.1
    g_engine[5].u_engine.u_clock_gate.u_cell  1017  402.1  453.9  490.3  88.1

and of p7::

    clock_groups: 16134 flops, arrival min 342.8 mean 371.5 max 481.8 ps, skew 139.0 ps
    g_engine[0].u_engine.u_clock_gate.u_cell  1017  364.2  391.5  481.8  117.6
    g_engine[5].u_engine.u_clock_gate.u_cell  1017  347.4  377.6  431.7   84.3

against 99.0 and 71.4 ps under the same gates on r20's global-route
database. The pads balanced the leaves on the parasitics they were chosen
with, but that balance did not hold on a fresh global route, so the change
was not kept.

Conclusion
==========

Padding leaves cannot take out a spread whose latest leaves sit at the far
end of a 160 um branch. The cause is the placement: some of each engine's
gated registers stand far from the rest of the engine. A count on r23's
final database (registers of each gate's tree more than 60 um in x from the
tree's median, ``openroad`` on ``6_final.odb``)::

    engine 0: 1017 gated flops, median x 27.216, far (over 60 um in x): 71
       notice 5
       event_out 65
       added_word 1
    engine 1: 1017 gated flops, median x 70.47, far (over 60 um in x): 60
       event_out 60
    engine 5: 1017 gated flops, median x 261.414, far (over 60 um in x): 82
       event_out 54
       notice 28

So the far registers are the engines' output registers (``event_out`` and
``notice``), which placement pulls toward the units that read them. The next
attempt gives them a tree of their own near where they stand: a second clock
gate on the same enable for an engine's output registers (an RTL change
after freeze, to be recorded with its reason) or a placement bound that keeps
them with their engine. The ``clock_tree`` row stays pending with r23's
figures.
