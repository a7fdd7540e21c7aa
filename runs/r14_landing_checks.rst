r14 Landing checks in three lanes
=================================

The landing checks (``.ci/run``) ran one after another and took 22 min 52 s to 25 min 27 s on a
clean clone with an empty home folder. They now run in three lanes side by side, with every
sign-off run in an output folder of its own and each check's log printed in order at the end:

.. list-table::
   :header-rows: 1

   * - lane
     - threads
     - checks, in order
   * - layout
     - 4 (8 in the slice's detailed routing)
     - technology, synthesis of both levels, withdrawn shape, slice global placement,
       equivalence, early checks of both levels, floorplan (routes the slice), mutant proofs
   * - top mutants
     - 6
     - mutants of the top
   * - bench
     - 4
     - lock, model, cases, four-state, store reach, bench of both levels, slice mutants,
       coverage of both levels

No check was dropped. Two were added with this stage: the mutant proofs and the store reach
check (run r13).

Run on a clean clone of 79ecb62 with an empty home folder, load average about 2 at the start,
beside no other run (seconds):

.. list-table::
   :header-rows: 1

   * - check
     - time
     - check
     - time
   * - technology
     - 5
     - lock
     - 1
   * - synth-slice
     - 13
     - model
     - 2
   * - synth-top
     - 7
     - cases
     - 2
   * - withdrawn-shape
     - 6
     - four-state
     - 1
   * - place-slice
     - 10
     - bench-slice
     - 50
   * - equiv-slice
     - 15
     - bench-top
     - 58
   * - early-slice
     - 116
     - mutants-slice
     - 269
   * - early-top
     - 30
     - coverage-slice
     - 65
   * - floorplan
     - 148
     - coverage-top
     - 82
   * - mutants-top
     - 561
     -
     -

The lanes ended after 561 s and the whole run after 9 min 21 s, the top's mutants setting the
length. That run failed the floorplan check on 17 logic cells that global placement had put into
the top's new clock entry rows, which commit f3ca923 keeps clear. The run on the clean clone of
the landing commit is in the record of run r15.

On a clean clone of 60602cf with the mutant proofs and store reach check added, run at lowest
priority beside ``make signoff`` of run r15, the checks ended "21 passed, 0 failed" in 10 min
29 s.
