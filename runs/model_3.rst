.. ----------------------------------------------------------------
.. model_3.rst
.. Move budgets 0 to 3 in the message and ring models
.. ----------------------------------------------------------------

=====================================
model_3: Move Budgets 0 to 3 Checked
=====================================

The message model of model_2 takes budgets 0 and 1 only, and the move ring
argument for budgets 2 and 3 rested on a reading of ``bank_rmw``. This run
checks the reservation rule of stage A at every budget the chip has, with
rumur's deadlock check and the quiescent-reachability property on, every
search to its end. All runs used 3 threads, under a 900 s limit and an 8 GB
cap on virtual memory. The limit was raised to 1,500 s after these runs,
twice the slowest of them, so that a loaded machine does not stop a search
that is still going.

A drop of budget 3 passes the mapper's hold rule only when its slot plus 3
is inside the window, and the earliest slot the mapper draws for is
fire_slot + 2, so the window must hold at least five slots. The message
model is therefore run with six image slots (a multiple of the two banks)
and a slot counter modulo 24. At that size, with three drops, none of the
trials below had ended after 150 s to 240 s, at about 30,000 states/s and
with states still queued. A second drop multiplied the state count by 53
at the reduced sizes (37,348 to 1,981,574 states). The model is therefore
checked at the reduced sizes below, and the move ring on its own.

* ``make model-budgets`` runs the message model at budgets 0 to 3 with six
  slots and two drops, once with two banks and once with three. The mapper
  draws for fire_slot + 2 only (``LAST_OFFSET``), and the overrun tick is
  switched off (``OVERRUN``), so no slot is abandoned. Everything else is
  as in model_2.
* The same target runs a new ring model (``model/image_messages_ring.m``).
  It holds the input FIFO, stage A, the pipeline to stage M and the move
  buffers of every bank, and nothing of the image. Stage M may place or
  refuse any op that has budget left, which covers every image the message
  model can hold. It runs a ring of three banks with buffers of one entry,
  and a ring of two banks with buffers of one and of two entries (the RTL
  depth), each with enough ops in flight to fill every FIFO, pipeline and
  move buffer at once.

The figures are from ``make model-budgets MODEL_DIR=build/model_budgets``.
The run of three banks was made on its own, with ``BUDGET_RUNS`` set to it.

.. code-block:: text

   model image_messages_budgets
     State Space Explored:
       1981574 states, 9168852 rules fired in 131s.
   model image_messages_budgets_three
     State Space Explored:
       9076948 states, 49561139 rules fired in 637s.
   model image_messages_ring
     State Space Explored:
       2505500 states, 16198500 rules fired in 166s.
   model image_messages_ring_two
     State Space Explored:
       15475 states, 65860 rules fired in 0s.
   model image_messages_ring_two_deep
     State Space Explored:
       90425 states, 394160 rules fired in 3s.

The table gives the sizes of each run and its result. The message run of
two banks and the three ring runs took 5 min 33 s together and at most
222 MB. The message run of three banks took 637 s and at most 1.2 GB, close
to the 900 s limit then in force (721 s in an earlier run outside make).

=====================  ==========  ===========  ===========  ========  =========
Figure                 Message     Message      Ring         Ring two  Ring two
                                   three                               deep
=====================  ==========  ===========  ===========  ========  =========
Banks                  2           3            3            2         2
Budgets                0 to 3      0 to 3       0 to 3       0 to 3    0 to 3
Move buffer entries    1           1            1            1         2
Ops in flight          2 drops     2 drops      15           10        16
Image slots            6           6            none         none      none
Slot offsets           2           2            none         none      none
Overrun                off         off          none         none      none
States                 1,981,574   9,076,948    2,505,500    15,475    90,425
Rules fired            9,168,852   49,561,139   16,198,500   65,860    394,160
Time                   131 s       637 s        166 s        0 s       3 s
Result                 pass        pass         pass         pass      pass
=====================  ==========  ===========  ===========  ========  =========

``make model`` was run again at 3 threads after ``FIRST_OFFSET`` and
``LAST_OFFSET`` took the place of the fixed offsets 2 and 3. Its figures
are those of model_2: image_messages 5,503,444 states and 29,383,166 rules
fired in 286 s, bank_pipeline 5,862,098 states and 54,688,065 rules fired
in 231 s, both pass.

Two drops in the message model never put two moves in flight, because every
refusal needs a placed drop and the refused drop is the only other one. A
copy with budget 2 ops that reserve nothing
(tests/cases/image_messages_unreserved.m) therefore passes at the sizes of
``make model-budgets`` (1,987,318 states, no error). Invariants added one
at a time and expected to fail show what the message model reaches. A move
is written into the buffers of budget 0, 1 and 2, and a FIFO op of budget
1, 2 and 3 waits for its reservation, each within 47 steps. A move that
waits for its reservation is never reached. The ring model reaches that for
budgets 1 and 2 in 6 steps, every move buffer full at once in 38 steps and
all three budget 2 heads waiting at once in 19 steps.

``make model-budgets-bad`` runs two copies whose stage A takes a budget 2
op without reserving a budget 1 entry, and passes only when both stop with
the move buffer overflow.

.. code-block:: text

   Assertion failed: ...image_messages_ring_unreserved.sized.m:207.5-76: move buffer overflow
     5648 states, 16128 rules fired in 0s.
   Assertion failed: ...image_messages_unreserved.sized.m:632.11-80: move buffer overflow
     17458 states, 45703 rules fired in 0s.

The ring copy overflows in 7 steps: two budget 2 ops of bank 2 are both
refused into the one budget 1 entry of bank 0. The message copy runs at the
sizes of ``make model-budgets`` with a third drop and overflows in 52 steps.
Its state count at the error changes from run to run with the threads (an
earlier run stopped at 33,922 states). The ring model with the highest
budget taken first and a blocking head (``RING_LOW_FIRST`` false, two banks,
one entry) stops with rumur's deadlock after 3,387 states, which is the case
of rule 2 in Image Memory Ordering Models, section 5. With the deadlock
check off, the same copy fails the liveness property after 15,350 states.

The message model was not searched to its end at budgets 0 to 3 with
overrun, with both slot offsets or with three drops. The trials that were
stopped are below, all with two banks, each with the last count rumur
printed before it was stopped. None was given the full 900 s, so none is a
measured limit.

=======================================  ==========  ==========
Sizes beyond the run                     Time        States
=======================================  ==========  ==========
3 drops, offsets 2 and 3, overrun        138 s       4,870,000
3 drops, offset 2, overrun               237 s       7,270,000
3 drops, offset 2, no overrun            237 s       6,880,000
2 drops, offset 2, overrun               79 s        2,460,000
3 drops, budgets 0 to 2, four slots      175 s       6,480,000
3 drops, budgets 0 to 2, four slots,     198 s       8,500,000
offset 2, no overrun
=======================================  ==========  ==========

The ring model leaves out slots, the image and timing. A sequencer op only
delays stage A, which every order of the rules already covers, so it is
left out. The input FIFO and the pipeline hold one op each, against four in
the chip. A ring of three banks with two-entry buffers did not end within
400 s (22 million states, 12 ops in flight) and is not checked. Rings of
more than three banks are not checked.
