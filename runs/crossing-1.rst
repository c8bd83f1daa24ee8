crossing-1: reset copies, the register crossing and STATUS
==========================================================

Three faults of release 1.1's RTL (commit 1dc79d5) were repaired in commit 75d7e1f. Each has a test that fails on
release 1.1's RTL and passes on the repair (commit 6977039).

An APB reset during a waiting window read
-----------------------------------------

With the normalizer writing the correlation memory in most cycles, a ``CORR_DATA`` read waits in the core's
``CORE_BUSY``. An APB reset in that wait cleared ``armed``. The master's next request then reached the core before
the old memory read ended, ``CORE_BUSY`` returned to ``CORE_IDLE`` without an acknowledge, and ``armed`` was set
again only by a low request that never came, because ``BUS_WAIT`` leaves only on an acknowledge. The port hung until
a second APB reset. ``access`` could also start a transfer in the cycle in which the core's copy of the APB reset
was already low.

The core now arms on a low request in any state. An access that an APB reset overtakes is marked abandoned and
finishes in the core without an acknowledge, and a new request is served after it. ``access`` also needs the copy
high.

.. code-block:: text

   1dc79d5  MISMATCH at 210698.217 ns: APB  read of 000 got no pready in 400 cycles
   1dc79d5  ID read after an APB reset at cycle 33 of a CORR_DATA read (still waiting): 00000000, pslverr 0
   75d7e1f  36 APB resets, 36 met the read waiting, 0 ID reads failed   (three sweeps, BENCH PASS)

Reset copies read as data
-------------------------

Each domain's copy of the other domain's reset (``u_core_reset_pclk``, ``u_apb_reset_clk``) is cleared at once by
the raw reset, at any time against its clock, and its output fed next-state logic of several flops. Near an edge
those flops could take the copy on different sides of it. Each copy now passes a two-flop ``ugs_sync``
(``u_core_ready_sync`` on pclk, ``u_apb_ready_sync`` on clk), so the other domain's logic sees it change only at an
edge of its own clock. The copy falls two or three edges after the raw reset, so a short core reset can end before
the APB side sees it, and a request raised in between would be served and then failed with ``apb_pslverr``. The
first bench run of the repair found this (``+test=resets``: ``THRESH after a core reset 0.0 cycles into a write of
151 that ended with pslverr 1: read 00000097, expected 00000020``). The core therefore synchronizes the APB side's
copy back (``u_cdc.u_core_ready_sync``) and, after a core reset, arms only once it has seen that copy low.

``tests/reset_split/run.sh`` forces the first flop that samples each copy to keep its old value over the first edge
after the reset asserts. On release 1.1 that flop is ``u_apb.request`` and ``u_cdc.acknowledge``, on the repair the
first stage of each new synchronizer.

.. code-block:: text

   1dc79d5  case a, ID read after rst_n was released: no apb_pready in 2000 pclk cycles   (3 of 3 trials)
   1dc79d5  case b, CORR_DATA read after the APB reset returned 55475301, the response of the read before it   (7 of 24)
   75d7e1f  SPLIT PASS

STATUS between a correlation and its grouping
---------------------------------------------

``STATUS[1]`` was the fetch unit's ``busy``, which rises a cycle after the sequencer's launch and falls in the
cycle in which ``done`` is registered, a cycle before the slot becomes correlated and ``STATUS[2]`` and ``[3]`` rise.
Bit 1 now follows the sequencer: from the launch cycle until the slot is correlated.

``+test=status`` locks pclk at 9 clk periods and moves a ``STATUS`` read's setup phase one clk cycle at a time across
the start and the end of a 20-user set's correlation, from a core reset each time.

.. code-block:: text

   1dc79d5  STATUS read at offset 303 returned 00000000: bits 3 to 0 all 0 between loading and correlating
   1dc79d5  STATUS read at offset 2643 returned 00000000: neither correlating nor grouping before the frame
   75d7e1f  set in reads from offset 303: 00000001, then 00000002
   75d7e1f  clear in reads from offset 2644: 00000002, then 0000140c

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 bench (eco-1.1)
     - Repair (commit 6977039)
   * - Bench runs
     - 11
     - 12, 17.7 s of simulation together
   * - Lines, branches
     - 99.66%, 99.41%
     - 99.83%, 99.61%
   * - Mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The five surviving mutants lie outside the changed lines (``ugs_conf_mem.sv:114``, ``ugs_lane.sv:54``,
``ugs_norm.sv:192``, ``ugs_seq.sv:117``, ``ugs_apb.sv:34``). Six hand-made mutants of the new logic (the abandoned
flag, arming in any state, the wait for the APB side's copy, the launch term of ``STATUS[1]``, and each new
synchronizer removed) were each caught by ``+test=resets``, ``+test=status`` or ``tests/reset_split``. Gate-level
simulation of the repair runs in the layout's sign-off (route-6). The split test simulates no metastability; it
shows what a flop that misses one edge does.
