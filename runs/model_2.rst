.. ----------------------------------------------------------------
.. model_2.rst
.. Full search of the image memory message model
.. ----------------------------------------------------------------

==========================================
model_2: Message Model Searched to Its End
==========================================

The message model was explored to 60 steps from power-up, because the full
search had not finished in 200 s. A state at the bound is never expanded,
so rumur's deadlock check did not look past step 60, and the liveness
property (a quiescent state is reachable from every state) was switched
off. The move ring argument of the second design review (case 3) rested on
a check that had not been decided.

Two changes let the search end. Every step that advances ``clear_slot`` now
lowers all slot numbers by the same amount and turns the banks and rows with
it, so states that differ only by that shift are stored once. The drop tally
of the first invariant is counted in one pass over the state instead of one
pass per drop. At the earlier sizes this gave a full search of 22,385,584
states in 190 s, but with the liveness property on it had not finished after
400 s. The mapper therefore draws drops for word 0 only (``DRAW_WORDS``
is 1). Word 1 is still cleared, read and abandoned. The model as committed
before, at the same sizes, passed 16.7 million states in 200 s and had not
finished.

.. code-block:: text

   model image_messages
     State Space Explored:
       5503444 states, 29383166 rules fired in 188s.
   model bank_pipeline
     State Space Explored:
       5862098 states, 54688065 rules fired in 96s.

The table compares the bounded run, with the figures recorded before this
run, with this one. Both ran on 8 threads.

================================  ====================  ====================
Figure                            Bounded               model_2
================================  ====================  ====================
Depth                             60 steps              to the end
Words drops are drawn for         2                     1
Slot shift at ``clear_slot``      no                    yes
States                            9,269,891             5,503,444
Rules fired                       44,228,453            29,383,166
Time                              66 s                  188 s
Deadlock check                    to step 60 only       every state
Quiescent state reachable         off                   pass
Result                            pass to 60 steps      pass
================================  ====================  ====================

A copy of the model whose stage A never takes a ring op
(tests/cases/image_messages_deadlock.m) stops with rumur's deadlock error
after 4,392,948 states in 39 s (``make model-bad``). Its trace has 106
steps, well past the old bound of 60. The rules switched off one at a time
are all found at the new sizes: ``LATE_AT_M``, ``CLEAR_IN_ORDER`` and
``ABANDON_COUNT`` after 2,362, 364,395 and 71,195 states, and
``READ_IN_WINDOW``, which the bounded run never found, after 3,529,891
states with a trace of 78 steps. That trace needs an overrun clear that lags
four slots, which the chip cannot take, so it stays out of the testbench.

The search no longer lets two drops meet as neighbours across a word edge,
so the neighbour invariant holds trivially. Budgets 2 and 3, a ring of more
than two banks and buffers of two entries are not in the model, and the
argument for them is the reading of the RTL in Image Memory Ordering Models,
section 2.5. The machine was shared during the run (load average 12 to 17),
so the times are upper figures, and 55 s of the 188 s were the search
itself.
