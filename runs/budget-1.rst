budget-1: worst-case set interval
=================================

The cycle budget had given the set interval from random workloads only. The output unit scans the rank list once
for each group and once for the unplaced users, so a 64-user set needs 100 to 540 scan steps, and the interval
between two set completions is the pass cycles, a turnaround of about 35 to 60 cycles and the difference of the
two scans.

``tests/budget/run.sh`` builds a copy of the bench with one more test (``tests/budget/make_bench.py``) at LANES 6,
7 and 8, and runs it. The test loads an alike set (64 users that all conflict, eight single-user groups and 56
unplaced, 100 scan steps) and a staircase set (heads 0 to 7 that conflict with each other, 48 fillers that
conflict with every head, tails 56 + g that conflict with the heads below g, 540 scan steps) on an idle block,
then eight sets that alternate the two, back to back with both streams open, at T = 16. RTL of commit 75d7e1f.

.. code-block:: text

   LANES=6 worst interval 25441 cycles, target 23333
   LANES=7 worst interval 21288 cycles, target 20000
   LANES=8 WORST kind alike groups 8 unplaced 56 latency 17914
   LANES=8 WORST kind staircase groups 8 unplaced 48 latency 18354
   LANES=8 worst interval 17141 cycles, target 17500

.. list-table::
   :header-rows: 1

   * - LANES
     - Pass cycles
     - Random workload ``set_cycles`` (bench-1, lanes-1)
     - Worst-case interval (budget-1)
     - Target
   * - 6
     - 24,960
     - 25,229
     - 25,441
     - 23,333
   * - 7
     - 20,800
     - 21,070
     - 21,288
     - 20,000
   * - 8
     - 16,640
     - 16,914
     - 17,141
     - 17,500

The staircase set follows an alike set by 17,141 cycles at 8 lanes, and the alike set follows a staircase set by
16,261. The margin at 8 lanes is 359 cycles (2.1%). The latency of a 64-user set into an idle block was 17,914
cycles for the alike set and 18,354 for the staircase set. The measurement is not part of the sign-off bench, and
it was not run on a netlist.
