==========
CI timings
==========

``make ci`` runs the steps of ``scripts/ci.sh`` and ends with a line
``ci: N passed, N failed``. The aim is 20 minutes. The timings below were
measured on this machine kind, each from a clean clone with an empty HOME.

.. list-table::
   :header-rows: 1

   * - Commit
     - Machine load
     - Result
     - Time
     - Notes
   * - 70394e5
     - quiet
     - passed
     - 1,220 s
     - mutants beside the flow
   * - 4fcf8b1
     - busy with run f12
     - 14 of 14 passed
     - 2,846 s
     - flow 536 s, chip bench and coverage 958 s beside it, chip mutants
       1,888 s after the other steps (27 of 30 and 17 of 20)
   * - c66cbb7
     - busy with run f12
     - 14 of 14 passed
     - 3,040 s
     -
   * - 95fb620
     - beside the chip's release run of f13
     - 14 of 14 passed
     - about 60 minutes
     - mutants held to 4 cores (``CI_MUTANT_CORES=4``): flow 493 s, chip
       bench and coverage 1,045 s beside it, chip mutants 2,551 s (27 of 30
       and 17 of 20)
   * - 64d0614
     - as landed
     - passed
     - 2,372 s
     - the CI run that accepted the stop after release 1.0
   * - fd15b64
     - as landed
     - passed
     - 4,708 s
     - the CI run that accepted the stop with runs f14 and f14b; the bench
       has the runs ``shadow`` and ``handoff`` and its C++ grew by a third;
       no step times were passed back
   * - 1243ebd
     - as landed
     - passed
     - 4,659 s
     - the CI run that accepted the stop with run f15; no step times were
       passed back
   * - 61165d0
     - as landed
     - passed
     - 3,720 s
     - the CI run that accepted the stop with release 1.1 declared; no step
       times were passed back
   * - 6e0c644
     - as landed
     - passed
     - 3,424 s
     - the CI run that accepted the stop with run f17 and the bench's
       smaller build (record b1); no step times were passed back
   * - 87ae442
     - as landed
     - passed
     - 2,582 s
     - the CI run that accepted the stop with runs f19 and f20; no step
       times were passed back
   * - 80c9c33
     - quiet, ``.ci/run`` by hand in a fresh clone with an empty build
       folder and an empty ``HOME``
     - 15 of 15 passed
     - 2,518 s
     - flow 235 s and the checks after it 161 s, all inside the chip's
       bench and coverage (939 s, beside the flow); chip mutants 1,578 s
       on 15 cores after them (27 of 30 and 17 of 20). The bench and
       coverage check and the mutants, one after the other, are the
       whole of the time
   * - 7d67a2f
     - as landed
     - passed
     - 2,365 s
     - the CI run that accepted the stop with the time of 80c9c33 by
       hand; no step times were passed back
   * - 06f66ce
     - ``.ci/run`` by hand in a fresh clone with an empty build folder and
       an empty ``HOME``, on an otherwise idle machine
     - 17 of 17 passed
     - 2,395 s
     - flow 221 s; the chip's bench and coverage 845 s beside the flow and
       the checks after it (the kit DRC self-test 67 s, the wide-line
       self-test 1 s); chip mutants 1,550 s after them (27 of 30 and 17 of
       20)

The chip's mutants run after the flow because their equivalence proofs are
limited in time: a proof that runs out counts its mutant as a survivor.
With nothing else left running they use every core (``nproc``); that
setting has not been timed on a quiet machine. A CI run that checked the
mutants beside the flow failed one of the check's two items, as run f10
did at 25 of 30 on a machine loaded with trials beside it. With every
register bank behind a clock gate, the bench runs about three times slower
than before (the workload run 4.7 s against 1.6 s). Record b1 traces that
to sign-off's model of the gate cell, which the project leaves as it is,
and finds most of the bench check's time in its C++ build, which the
bench's ``grey`` table loop had swollen (94 MB of C++ in one function,
18.8 MB once the loop is no longer unrolled). The run of 80c9c33 by hand,
on a quiet machine, gives the step times in the table.
