=================
UGS design review
=================

The plan was reviewed independently, against the requirements alone.
Each finding below was shown with a concrete failing case and has been fixed in the plan, except R8, which is answered with a reason.
Findings S1 to S3 come from a second review of the fixed plan.
Bench runs are named by their plusarg.
The fixes and their tests stand in release 1.0 of ``ugs``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 9 or 10 lanes, with every stream turning over on the same cycle and three write ports, the register file needs 17 or 19 entries and 10 or 11 read ports, beyond its 16 and 9. The earlier sizing rule would pick 10 lanes from a first synthesis of 46,750 cells at 8. At 6 and 7 lanes the pass table misses its scaled target (24,960 cycles against 23,333, and 20,800 against 20,000).
     - serious
     - The RTL accepts 6 to 8 lanes. LANES stays 8 unless another admissible value comes nearer the synthesized size and meets its target. The planned size is corrected to the first synthesis with the reason recorded.
     - lint at LANES 6, 7 and 8 in CI, ``+test=workload`` (prints ``lanes``), the placement run record in runs/
   * - R2
     - Truncation rounds toward minus infinity, and the result depends on which user is shared. Pair (3, 40) with 40 shared gives c' = (-66, 6) and no conflict at T = 1, and with 3 shared gives (-66, -7) and a conflict. 496 wrapped pairs are computed with the higher index shared.
     - serious
     - Im is negated when the shared user has the higher index. Every value is then that of the pair with the lower index first.
     - ``+test=random`` (every pair against the model), ``+test=review`` (pair (3, 40))
   * - R3
     - With a synchronous reset, ``s_axis_ch_tready``, ``m_axis_grp_tvalid`` and ``apb_pready`` stay high for up to a cycle after the reset is asserted, or for the whole reset with the clock stopped, and a transfer completes into logic in reset.
     - serious
     - The three flops are cleared asynchronously by the raw reset of their domain and scanned through a multiplexer ahead of D.
     - ``+test=resets`` (each reset asserted between clock edges during a handshake, and with the clock stopped)
   * - R4
     - A slot freed when grouping takes its rank list can be reloaded, and its conflict rows cleared, before grouping has read them. With sets of 64, 1 and 1 users at T = 0 the first set is grouped from cleared rows instead of forming eight single-user groups with 56 users unplaced.
     - serious
     - A slot is free for loading only after its grouping has read its last conflict row.
     - ``+test=review`` (sets of 64, 1 and 1 users at T = 0)
   * - R5
     - With configuration in the APB domain and a copy in the core, a core reset alone makes them disagree. After T = 200 is written and ``rst_n`` is pulsed, the core groups with the reset value while APB reads 200.
     - serious
     - All configuration is held in the core domain, and APB reaches it through the handshake.
     - ``+test=resets`` (T written, each domain reset alone, T read back and the next set checked)
   * - R6
     - Read as the time from a set's first beat to its last group word, the 17,500-cycle target is missed even by an idle block, because loading adds about 1,024 cycles to the processing.
     - serious
     - The target bounds the interval between set completions in a sustained run (``set_cycles``, about 16,660 planned), because the requirement pairs it with double buffering. The latency is given in the specification and reported as ``set_latency`` without a target.
     - ``+test=workload`` (prints ``set_cycles``, ``lanes`` and ``set_latency``)
   * - R7
     - With ``scan_en`` held at 1 in ``shift``, its net to every scan enable is timed in no mode, and the timer passes no clock through the clock gates, so about 2,900 gated flops get no shift timing or hold repair.
     - serious
     - ``scan_en`` is 0 in ``func`` and left free in ``shift`` under its 4 ns budget.
     - the placement run record in runs/ (shift-mode hold at FF)
   * - R8
     - The size ceiling of 104,000 cells is twice the planned size, and the size check adds its own factor of 1.5.
     - serious as raised
     - None. The ceiling is set at twice the estimate because synthesis settings alone move the count by about half. The planned size of 52,000 cells is tracked in the specification and corrected at the first synthesis.
     - the placement run record in runs/ (cell count against 52,000)
   * - R9
     - With one T register, the last pairs of set k, still draining into the normalizer, can be compared with the T of set k+1.
     - minor
     - T is latched for each set when it starts correlating and travels with it through the lanes and the normalizer.
     - ``+test=apb`` (T written during a set, each set checked with its own T)
   * - R10
     - The shared read port drives all eight lanes, about 85 um to the far lane rather than 35 um.
     - minor
     - Its wire is budgeted at about 90 um.
     - the placement run record in runs/ (worst slack of each read port)
   * - R11
     - The loader's target macro is often being read by the fetch, and the loader stalls about 44 times in 1,280 cycles.
     - minor
     - The fetch has priority, the loader holds two rows and deasserts ``s_axis_ch_tready`` when both are waiting.
     - ``+test=workload`` (unthrottled channel stream, no beat lost), ``+test=backpressure``
   * - R12
     - The correlation memory holds one set, and the next set starts overwriting it about 100 cycles after the last group word, too soon for software to read it.
     - minor
     - ``CTRL.HOLD`` holds the start of the next correlation so that a complete set can be read.
     - ``+test=apb`` (a whole set read with ``HOLD`` set)
   * - R13
     - A 12-bit ``apb_paddr`` cannot map 1,008 words of correlation values and the conflict rows directly.
     - minor
     - Both memories are read through indirect windows.
     - ``+test=apb``
   * - R14
     - 6,100 um² of cells needs non-flop cells near 0.08 um² on average, scanned flops alone take about 2,440 um², and ASAP7 blocks grow by 8 to 24% up to routing.
     - minor
     - The first synthesis fixes the outline, and the floorplan leaves room for the growth.
     - the placement run record in runs/ (utilization)
   * - R15
     - With no logic allowed ahead of the first flop on ``m_axis_grp_tready``, the group stream cannot hold a word under backpressure as AXI4-Stream requires.
     - minor
     - A two-entry skid buffer takes ``m_axis_grp_tready``.
     - ``+test=backpressure`` (random ``m_axis_grp_tready``)
   * - S1
     - A core reset during an APB read returns zero data without an error, because the held read data has a synchronous reset and clears while the acknowledge is still in the synchronizer.
     - serious
     - The held data has no reset and loads only for a new transfer.
     - ``+test=resets`` (core reset in each cycle of an APB transfer)
   * - S2
     - After a core reset in the middle of a set, the rest of that set is taken as a new set, because the channel stream has no start-of-set mark.
     - serious
     - ``rst_n`` also resets the stream partners, which restart at a set boundary, as the interface specifies.
     - ``+test=resets`` (reset in mid-traffic with the partners reset)
   * - S3
     - Two sections of the plan place the configuration registers in different clock domains.
     - serious
     - The ``pclk`` domain holds only the bus state and the held address and data of the transfer, and all configuration is in the core domain.
     - ``+test=resets`` (T written, each domain reset alone, T read back)
