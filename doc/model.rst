.. ----------------------------------------------------------------
.. model.rst
.. Murphi models of the image memory ordering
.. ----------------------------------------------------------------

==============================
Image Memory Ordering Models
==============================

1 Models
========

The ordering of the firing image is checked in two Murphi models before the
bank RTL is written. The message model (``model/image_messages.m``) holds
the mapper, the input FIFO and credits, the eight bank pipelines reduced to
two, the move ring, the window boundary broadcast and the firing sequencer,
each as an agent that exchanges messages. A message that arrives in a state
that does not expect it stops the check with an error. The pipeline model
(``model/bank_pipeline.m``) holds one ``bank_rmw`` cycle by cycle, with its
macro, forwarding registers and parity table. Both use the rules stated in
the Chicory-DPR Architecture Plan, sections 3 to 5, and the image memory
rules of the specification, with the corrections of section 5 below.

``make model`` builds both verifiers in ``build/model/`` (``MODEL_DIR``) with
rumur and runs them one after the other on 8 threads, each to the end of its
state space. It fails when either model reports an error or a deadlock, or
does not finish within 600 s. ``make model-bad`` runs a copy of the message
model whose move buffers never drain and passes only when rumur reports the
deadlock. ``make model-budgets`` runs the message model at every move
budget and the ring model of section 2.5 on 3 threads, each to the end of
its state space within 1,500 s, and ``make model-budgets-bad`` passes only
when two copies that take a budget 2 op without a reservation overflow a
move buffer. None of these is part of CI.

2 Message Model
===============

2.1 Agents
----------

The message model is made of the agents below. Every step of an agent is one
rule, so that every order of the steps of different agents is explored.

=================  ==============================================================
Agent              Steps
=================  ==============================================================
Mapper             Draws a lane group (one slot, one word, its drops, one
                   budget), drops it as late below ``fire_slot + 2``, holds it
                   while slot plus budget is above ``clear_slot + 128``, issues it
                   with a credit
Input FIFO         Takes a group, returns the credit when stage A takes it
Stage A            Takes a sequencer op, else a ring op, else a FIFO op. An op of
                   budget k > 0 is taken only with an entry reserved in the next
                   bank's move buffer of budget k - 1
Stage M and W      Late check against the bank's boundary, bit decision in
                   ascending nozzle order, move op to the next bank, read data to
                   the sequencer, word clear
Boundary           Carries the first open slot to each bank separately
Sequencer          Ticks (idle, held one deep, overrun), slot reads word by word
                   with prefetch of word 0, overrun clear, image clear, advance
                   of ``clear_slot``
=================  ==============================================================

Every step that advances ``clear_slot`` lowers every slot number in the
state by the same amount and turns the banks and rows with it, so that
``clear_slot`` is always 0. The rules see a bank or row only through the
slot number, so two states that differ by such a turn behave alike and are
stored once. Slot numbers in a trace are therefore relative to
``clear_slot``, and slot 15 is the slot below it.

2.2 Sizes
---------

The model is run at two sets of sizes. The first (``make model``) is the
smallest at which two drops meet at one nozzle, a refused drop moves into
the next bank and a slot that is already taken, and a tick closes a slot
that has a drop in flight. A lane group holds one drop at these sizes. The
mapper draws drops for word 0 only (``DRAW_WORDS``), so that the search ends
within five minutes with the deadlock property on. Word 1 is still cleared,
read and abandoned in every slot.

The second (``make model-budgets``) takes every budget of the chip. A drop
of budget 3 passes the mapper's hold rule only when the window reaches
fire_slot + 5, so this run has six image slots and a slot counter modulo 24.
To end within 15 minutes on three threads, the mapper draws for
fire_slot + 2 only and the overrun tick is switched off (``OVERRUN``), so
no slot is abandoned in this run. It is made with two banks and with three.
The sizes are set by name in a copy of the model, and the copy fails when a
name is not found.

The table gives both sets of sizes against the chip.

==========================  =============  =============  ======================
Quantity                    Budgets 0-1    Budgets 0-3    Chip
==========================  =============  =============  ======================
Banks                       2              2 and 3        8
Image slots                 4              6              128
Words per slot              2              2              16
Words drops are drawn for   1              1              16
Nozzles per word            1              1              32
Drops in flight or placed   2              2              no limit
Move budget                 0 to 1         0 to 3         0 to 3
Slot counter                mod 16         mod 24         mod 2^16
Input FIFO entries          1              1              4
Ops between A and M         1              1              4 (A, R, D, M)
Move buffer entries         1              1              2 per budget
Mapper slot offsets         2 and 3        2              any
Overrun tick                on             off            on
==========================  =============  =============  ======================

2.3 Properties
--------------

The model checks the properties below, as invariants, as errors raised in a
step, or as a liveness property.

=========  ==============================================================
Group      Property
=========  ==============================================================
Ownership  An op executes only in the bank of its slot. The sequencer reads
           only slots below the boundary that its bank has received
Data       Every drop is in exactly one place (group, FIFO, pipeline, move
           buffer, image, read data) or has been accounted as fired,
           discarded, dead, late or abandoned, which is the identity
           requested = placed + discarded + dead + late. A fired drop is
           placed and fires in its own slot plus at most its budget. No two
           neighbours are set in one slot. No stale drop fires
Order      A drop lands only in a word that is cleared for its own slot (not
           read since, nor left from an earlier slot). The sequencer reads
           only words cleared for the slot it reads. ``clear_slot`` passes
           slots in order. The input FIFO never receives a group while full
Deadlock   Every state has a step that changes it (rumur deadlock check).
           From every state, a state with no op in flight, no drop placed
           and the sequencer idle is reachable (rumur liveness,
           ``QUIESCENT_RUN``). Both need the search to run to its end
=========  ==============================================================

2.4 What It Leaves Out
----------------------

The record extent, the order in which records are drawn and the rounding of
span ends are not modelled, because they decide which drops are requested
and not their order in the image.

The model leaves out timing. Every latency, from the crossbar flight to the
boundary broadcast, can be any length, so it checks more orders than the chip
can take. It leaves out the crossbar flight and the credit return path (both
folded into the FIFO), groups that span two banks, the dead flag (applied in
the mapper before any memory access) and the parity check (in the pipeline
model). The reset in mid-traffic (``RESET_ANY_TIME``) is switched off, and
the image clear is checked from the power-up state with every word stale.

Budgets 2 and 3 are taken only in the second run of section 2.2, which has
no overrun and draws for one slot offset. Overrun and abandon are checked
with budgets 0 and 1 only.

Because drops are drawn for word 0 only, two drops meet only at one nozzle,
never as neighbours across a word edge, and the neighbour property holds
trivially. A refusal at a neighbour is checked in the pipeline model, and
the ring only sees that a bit was refused, not why.

Every refusal needs a placed drop, and with two drops the refused drop is
the only other one, so the model never has two moves in flight. A move
buffer therefore never fills while its reservation is held, and a move never
waits at stage A for a reservation. The ring model of section 2.5 checks
both.

The searches run to the end of the state space (runs model_2 and model_3).
They cover every order of the steps from power-up, with moves at every
budget, and with overrun and abandon at budgets 0 and 1, for runs of any
length.

2.5 Move Ring
-------------

The move ring cannot hang (second design review, case 3) because of the
argument below.

* An op of budget 0 needs no reservation, so the head of a budget 0 move
  buffer enters stage A whenever no sequencer op is waiting, and every
  budget 0 buffer drains.
* An op of budget k > 0 enters stage A only with an entry reserved in the
  next bank's buffer k - 1, so its move always finds room, and stage M
  never waits on the ring.
* Stage A serves the lowest budget whose head holds a reservation, and a
  head that cannot reserve blocks neither another buffer nor the FIFO, so
  buffer k drains once buffer k - 1 has room.

The message model cannot fill a move buffer (section 2.4), so the argument
is checked in a ring model (``model/image_messages_ring.m``). It holds the
input FIFO, stage A, the pipeline to stage M and the move buffers of every
bank, with an op reduced to its budget. Stage M may place or refuse any op
that has budget left, which covers every image the message model can hold.
The mapper issues ops of any budget to any bank while fewer than a set
number are in flight, enough to fill every FIFO, pipeline and move buffer at
once. A sequencer op only delays stage A, which every order of the rules
already covers, so it is left out. The model checks that no move buffer
overflows and that the reservations cover the buffers, with rumur's deadlock
check and the liveness property that a state with no op in flight is
reachable from every state.

The ring model is run at the sizes below (run model_3), each to the end of
its state space.

======  ==============  =============  ===========  ======
Banks   Buffer entries  Ops in flight  States       Result
======  ==============  =============  ===========  ======
3       1               15             2,505,500    pass
2       1               10             15,475       pass
2       2               16             90,425       pass
======  ==============  =============  ===========  ======

In the ring of three, every move buffer is full at once, and heads of
budget 1 and 2 wait for their reservations, all three budget 2 heads at
once. One entry per buffer is the tightest case, because a reservation is
refused most often, and two entries are the RTL depth. A copy whose stage A
takes a budget 2 op without a reservation overflows a buffer in 7 steps
(``make model-budgets-bad``), and taking the highest budget first with a
blocking head deadlocks, as rule 2 of section 5 states. A ring of three
banks with two-entry buffers did not end within 400 s and is not checked.
A ring of eight banks has the same reservation on each of its edges, and
the argument for it rests on that, not on the model.

3 Pipeline Model
================

3.1 Stages
----------

The pipeline model advances one bank by one clock cycle per step, with an
insert, a read-and-clear, a clear or no request offered to stage A.

=======  ==============================================================
Stage    Action
=======  ==============================================================
A        Takes the request when stage R is free
R        Presents the own word on port A. Reads one adjacent word on port
         B in a cycle in which W does not write, and holds while an
         adjacent word it needs is neither read nor held by the op in D
D        Registers the raw own word and the adjacent word read on port B
M        Forwards from the op in W and the last two words written,
         oldest first, for the own word and the adjacent word. Decides the
         bits in ascending order and toggles the parity table
W        Writes port B with the bit mask. The write is cancelled and merged
         into the op in M when that op has the same address
=======  ==============================================================

The macro is modelled so that a read on port A on the edge on which port B
writes returns the old word.

3.2 Sizes
---------

The pipeline model has one slot of three words of two bits, so that the
middle word has both neighbours and the outer words hold the nozzle 0 and
nozzle 511 edges. Bit 0 and bit 1 stand for bits 0 and 31 of a chip word,
and the two bits form two of the four parity groups.

3.3 Properties
--------------

The properties below are checked in every cycle.

===============  ==============================================================
Property         Check
===============  ==============================================================
Own word         The word that stage M sees after forwarding equals the image
                 as if every earlier op had completed
Adjacent word    The neighbour bit that stage M uses equals the same image
Parity           The predicted parity of each group equals the parity of the
                 image plus the words already read or cleared in the slot.
                 The checker compares equal on every read slot
Neighbours       No two neighbours are set
Memory           The macro holds the image when the pipeline is empty
===============  ==============================================================

3.4 What It Leaves Out
----------------------

The pipeline model leaves out the late check at stage M, the move ring and
the other banks (a refused bit only leaves the bank), more than one slot in
the bank, and the register that inverts one parity group for the checker
test.

4 Results
=========

The runs below were made with rumur 2025.02.02, compiled with
``cc -O2 -mcx16``. Each switch in the table is a constant at the top of the
model file.

The runs of the models as specified are in the first table. They are run
model_2, ``make model`` on 8 threads, with both models searched to the end
and the message model's deadlock check and liveness property on. The
machine was shared during the run, so the times are an upper figure. The
message model spent 55 s in the search and the rest proving the liveness
property.

==============================  ===========  ===========  ======  ======
Model                           States       Rules fired  Time    Result
==============================  ===========  ===========  ======  ======
image_messages                  5,503,444    29,383,166   188 s   pass
bank_pipeline                   5,862,098    54,688,065    96 s   pass
image_messages_deadlock         4,392,948    23,219,596    39 s   deadlock
(``make model-bad``)                                              found
==============================  ===========  ===========  ======  ======

The runs of ``make model-budgets`` and ``make model-budgets-bad`` are in
the table below (run model_3, 3 threads). The message model with three
banks was run on its own.

==============================  ===========  ===========  ======  ========
Model                           States       Rules fired  Time    Result
==============================  ===========  ===========  ======  ========
image_messages_budgets          1,981,574    9,168,852    131 s   pass
image_messages_budgets_three    9,076,948    49,561,139   637 s   pass
image_messages_ring             2,505,500    16,198,500   166 s   pass
image_messages_ring_two         15,475       65,860       0 s     pass
image_messages_ring_two_deep    90,425       394,160      3 s     pass
image_messages_ring_unreserved  5,648        16,128       0 s     overflow
image_messages_unreserved       17,458       45,703       0 s     overflow
==============================  ===========  ===========  ======  ========

The trace of the broken copy's deadlock has 106 steps from power-up. At its
end the move buffer of bank 0 holds a move two slots behind the fire slot,
the FIFO op waits behind it, and the tick waits for the move.

Each rule was also switched off once, to show that the model finds its
failing case. The table gives the first error and the states explored
until it was found. The image_messages rows come from model_2's sizes with
the full search, and the bank_pipeline rows from the runs before it.

=========================  ===============  =================================  =========
Switch set false           Model            First error                        States
=========================  ===============  =================================  =========
``LAST_TWO_WRITTEN``       bank_pipeline    stage M sees a stale own word      657,735
``FULL_WORD_DATA``         bank_pipeline    stage M sees a stale left          787,485
                                            neighbour
``CLEAR_ZEROES_PARITY``    bank_pipeline    predicted parity does not match    3,172,321
``LATE_AT_M``              image_messages   drop lands in a word read or not   2,362
                                            yet cleared for its slot
``CLEAR_IN_ORDER``         image_messages   drop lands in a word read or not   364,395
                                            yet cleared for its slot
``ABANDON_COUNT``          image_messages   drop in no place and not           71,195
                                            accounted
``READ_IN_WINDOW``         image_messages   sequencer reads a word not         3,529,891
                                            cleared for its slot
=========================  ===============  =================================  =========

5 Rules the Specification Must State
====================================

The rules below were decided while writing the models. The specification
must state them, because the RTL and the testbench depend on each.

The rules are listed in the order of the data flow.

#. Slot compares are signed. A difference of two 16-bit slot numbers is read
   as a signed 16-bit value, so a drop is late when (s - first open slot) is
   negative and the mapper holds a group while (s + budget - clear_slot - 128)
   is positive. An unsigned compare let a drop at the window top pass in the
   model.
#. Stage A takes the move buffer of the lowest remaining budget that holds a
   reservation, then the input FIFO. A buffer whose head cannot reserve never
   blocks another buffer or the FIFO. Taking the highest budget first with a
   blocking head can deadlock the ring (budget 1 heads in two banks, each
   waiting on the other's full budget 0 buffer). The ring model finds that
   deadlock when the highest budget is taken first (run model_3).
#. Every sequencer op on a slot (read, prefetch of word 0, overrun clear) is
   issued only after the boundary that closed that slot has reached the bank
   of the slot. This holds for the held slot that starts right after the
   current one and for the slot closed by an overrun, not only for the
   prefetch.
#. The sequencer reads slot X only while X is at most clear_slot + 128.
   This interlock keeps a slow overrun clear from leaving stale words under
   a read. In the chip the overrun clear takes 16 cycles and a slot 128, so
   it only guards the rule against a future change of either.
#. After an overrun, the slot abandoned is F + 1 and the held tick streams
   F + 2. F + 2 is closed at the overrun tick, so the mapper's late bound
   F + 2 is one slot short until the next tick, and the late check at stage M
   catches the difference. The first word of F + 2 cannot be prefetched
   before that close, so the bound of 9 cycles from tick to first byte does
   not hold for the slot after an overrun.
#. A tick that finds an overrun clear still pending (clear_slot has not passed
   the abandoned slot) also finds a tick held, and is an overrun like any
   other. It is counted, the held slot is abandoned, and the new tick is held
   in its place, so several overruns abandon a run of consecutive slots,
   which are cleared in slot order. The models do not check this outcome,
   because the message model takes such a tick without any change of state.
#. Accepted drops of an abandoned slot never fire. The overrun clear reads
   the words it clears and counts the set bits in an abandoned-drops
   counter, so that placed = fired + abandoned can be checked and the drop
   identity still balances.
#. The last clear of an abandoned slot zeroes its parity table entry, as the
   last read of a streamed slot does. Otherwise the next slot that uses the
   entry (128 slots later) fails the check with good data.
#. The W stage data register holds the complete new word (DIN is the whole
   word, BM the accepted bits). An adjacent word is taken from forwarding
   without a port B read only from the op immediately ahead (in D while the
   op is in R, in W when it reaches M). Any other adjacent word is read on
   port B.
#. An op holds in R until every adjacent word it needs has been read on port
   B in a cycle in which W does not write. This can take up to three cycles,
   while the ops ahead drain, not one. A middle word that needs both
   neighbours reads them in two such cycles, and the first read stays valid
   because the last two written words cover every write in between.
#. An op reaches stage M within two slot times of its slot being closed.
   The model assumes this for its small slot counter. In the chip an op
   spends a few tens of cycles between the mapper and stage M, and a slot
   lasts 128 cycles.

6 Counterexamples and Bench Cases
=================================

Each counterexample below was found before the model or the rule was
corrected. It is written as a bench test case.

The cases below are named for the testbench. The slot F is the fire slot
when the stimulus starts, and a budget of 0 is used unless stated.

=============================  ==============================================  ==============================================
Name                           Stimulus                                        Expected outcome
=============================  ==============================================  ==============================================
``overrun_drop_in_flight``     A drop aimed at F + 2 is issued. Three ticks    The drop is counted late or abandoned. No drop
                               follow at the minimum spacing, so that the      appears at that nozzle in slot F + 130, and
                               third (an overrun) arrives before the close of  the drop identity balances
                               F + 2 has reached the bank
``late_behind_sequencer``      A drop for F + 2 waits in its bank's input      The drop is counted late. It never fires, in
                               FIFO behind ring traffic when a tick closes     F + 2 or 128 slots later
                               F + 2, and the sequencer takes stage A first
``overrun_during_stream``      An overrun tick arrives while F is streaming,   No drop fires in F. clear_slot reaches F + 1
                               with a drop of budget 1 aimed at the window     only after F has been read. The drop fires in
                               top                                             its own slot or the next, or is counted
``abandoned_drops_counted``    Two drops are placed in F + 1, then an overrun  Neither drop fires. The abandoned-drops counter
                               abandons F + 1                                  rises by 2 and the identity balances
``abandoned_parity_zeroed``    One drop is placed in F + 1, an overrun         Slot F + 129 is printed with no drops and
                               abandons F + 1, and printing continues for      chk_pair keeps alternating between 01 and 10
                               129 slots
``same_edge_forwarding``       Ops P (word w, nozzle n), Q (another word), a   S is refused and moves or is counted. Nozzle n
                               free cycle and S (word w, nozzle n) enter one   fires once and the parity check passes
                               bank in four cycles
``word_edge_after_refusal``    Nozzle 31 in slot s, a free cycle, then         Nozzles 30 and 32 are both refused. Only
                               nozzle 30 and nozzle 32 in slot s on            nozzle 31 fires in slot s
                               consecutive cycles
=============================  ==============================================  ==============================================

The traces behind the cases are as follows, with the model slot numbers.

* ``overrun_drop_in_flight``: an insert for slot 2 waits in bank 0. Ticks
  start slot 1 (closing 2), hold a tick, and abandon slot 2 (closing 3) before
  bank 0 has seen the close of 2. The overrun clear of slot 2 enters bank 0
  first, and the insert follows and lands in the word now cleared for slot 6.
  The same rule was missing for the read of a held slot, which started in
  the model before its bank had seen the close. Fixed by rule 3.
* ``late_behind_sequencer``: with the late check at stage M removed, an
  insert for slot 2 enters stage A after the sequencer's clear of slot 2 and
  lands in a word cleared for slot 6. With the check, the insert is late.
  This confirms the planned late check at stage M.
* ``overrun_during_stream``: with clear_slot allowed to pass the abandoned
  slot 2 while slot 1 is unread, the window top moves to 6, and a drop for
  slot 4 moves to slot 5 and lands in the word of slot 1, which then fires 4
  slots early. This confirms the planned in-order advance of clear_slot.
* ``abandoned_drops_counted``: an overrun clear removes a placed drop that is
  then in no place and accounted by no counter. Fixed by rule 7.
* ``abandoned_parity_zeroed``: in the pipeline model, an insert and an
  overrun clear of all three words leave the predicted parity of the group
  set with an empty slot. Fixed by rule 8.
* ``same_edge_forwarding``: with one written word kept instead of two, insert
  word 0 bit 0, insert word 1 bit 0, a free cycle and insert word 0 bit 0 give
  stage M a stale own word. This confirms the planned forwarding depth.
* ``word_edge_after_refusal``: with the W data register holding only the
  accepted bits, insert word 0 bit 1, a free cycle, insert word 0 bit 0
  (refused, nothing written) and insert word 1 bit 0 make the last op take
  word 0 from the op ahead with bit 1 clear, and stage M sees a stale left
  neighbour. Fixed by rule 9.
* A read of a slot beyond clear_slot + 128 was found first in a run with
  drop offsets up to 4 and an overrun clear that the model delayed for four
  slots. The full search of model_2 finds it at the sizes of section 2.2
  with ``READ_IN_WINDOW`` false, in 78 steps: an overrun abandons slot 2,
  its clear is not yet issued while slots 3 to 5 stream, and the prefetch
  of slot 6 reads row 2, still cleared for slot 2. It is not a bench case,
  because the chip's clear takes 16 cycles of a 128-cycle slot, and the
  sequencer starts a slot only when clear_slot has reached the fire slot.
  Rule 4 removes it.
