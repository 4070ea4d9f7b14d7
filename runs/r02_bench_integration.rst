================================
r02: first runs of the testbench
================================

The ten testbench runs (``+test=NAME``) were first run against the whole
RTL with the model's cases. Three runs passed and seven stopped with a
record missing, for example::

    BENCH FAIL basic: watchdog: no transfer for 20000 cycles at line 59,
    slot 0 still waits for the record of line 37

Cause and fix
=============

Deadlock between an engine and dispatch. After a delete the engine held its
notice (node free, map clear) until dispatch took it, and took no new
command meanwhile. Dispatch takes notices only between messages, but it was
holding a message that waited for room in that same engine's queue. We put a
one-entry holding register on each engine's notice, so the engine hands the
notice over and takes its next command. Dispatch still sees the held notice
in its hazard check, and a second removal of the same engine cannot be held
while dispatch waits for that engine's queue, because the engine only
finishes a command after taking one from the queue.

Unbind of a pending slot. A direct unbind freed the slot only when the own
table got to it, so an add of the same ID dispatched right after still met
the pending entry and bound the slot (``resets``: an unexpected live record
for slot 2). Dispatch now frees the slot in the unbind's own window, and
the own table clears the pending map entry by the state it saw on arrival.

Variable part-select writes. With both fixes every run passed in Verilator,
but the mutant check, which simulates the RTL as Yosys reads it, failed
five runs with no mutant on::

    error run: with no mutant on, run test=alias of qrt_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL alias: unexpected record near line 85

Yosys with ``read_slang`` translated the writes
``bank_write_data[bank][32 * way +: 32]`` of ``qrt_id_map`` wrongly, so a
row lost one of its two entries and map drops never happened. We found it by
reading one module at a time through Yosys and running the bench. The writes
now select each half by an ``if``. Synthesis reads the RTL the same way, so
the netlist of r01 still carries this fault.

Results
=======

=====================  ===================  =======================
Item                   Before               After
=====================  ===================  =======================
Runs passing           3 of 10              10 of 10
bench (sign-off)       not run              14 of 14 items passed
mutants (sign-off)     could not run        passed, 6 survivors
rank_latency           not printed          56 cycles (limit 96)
msg_cycles x engines   not printed          7.14 x 6 = 42.84 (limit 48)
=====================  ===================  =======================

The mutant check passes its bars, but six mutants survive, on the RTL of
commit "Dispatch: one free-node bitmap write a cycle" as well. Each still
needs a better test:

=====  ==============================================================  ==========================================
Draw   Mutant                                                          Test that should catch it
=====  ==============================================================  ==========================================
12     own table level-request queue, write pointer bit 1 stuck at 1   more than two level requests queued
19     ``core_ready`` without the engines' sweep                       none found yet: every sweep ends together
22     engine ``split_a_node`` bit 5 stuck at 0                        a double rotation with a high node number
90     own table notice queue, count bit 2 stuck at 0                  four own notices queued at once
91     engine ``candidate_any`` stuck at 1                             a removal whose candidates all miss
103    engine ``confirm_match`` case stuck at 1                        a confirm that fails on one candidate
=====  ==============================================================  ==========================================

Not run: coverage and the gate-level runs.
