lanes-1: the bench at six and seven lanes
=========================================

The lane count was elaborated and linted at 6, 7 and 8, and simulated only at 8. ``make lanes`` (tests/lanes/run.sh)
builds the bench with Verilator 5.046 at LANES = 6 and 7, with the review cases regenerated for each lane count,
and runs the eight tests that the sign-off bench runs. The bench takes LANES as a parameter and stretches its
waits by the pass count of a 64-user set, which leaves them unchanged at 8 lanes. The sign-off bench at 8 lanes
gave the same figures after that change (bench 12 of 12, coverage and mutants passed, ``set_cycles`` 16,914).

.. list-table::
   :header-rows: 1

   * - LANES
     - Functional tests
     - set_cycles
     - Target
     - set_latency
     - Result
   * - 6
     - 7 of 7 pass
     - 25,229
     - 23,333
     - 26,658
     - workload misses the target
   * - 7
     - 7 of 7 pass
     - 21,070
     - 20,000
     - 22,499
     - workload misses the target
   * - 8 (bench-1)
     - 7 of 7 pass
     - 16,914
     - 17,500
     - 18,340
     - pass

The grouping outputs, all 2,016 pair values read through the APB window, the pair orientation case of the review
and the reset sweeps agree with the model at both lane counts. The two workload runs pass the bench's own checks
and miss only the scaled cycle target, by 8.1% and 5.4%, as the cycle budget in the specification predicts
(24,960 and 20,800 cycles). They stay in ``make lanes`` as listed misses, so that target fails.

``make lanes-selftest`` fails the bench at 6 lanes with the 8-lane review cases (the bench's pass table gives 24,960
cycles against the model's 16,640) and a 6-lane run judged as a 7-lane one, and passes a good 6-lane random run.
Gate-level simulation, coverage and mutants were not run at 6 or 7 lanes.
