=================
UGS design review
=================

The plan was reviewed independently, against the requirements alone.
Each of the findings R1 to R15 was shown with a concrete failing case and has been fixed in the plan, except R8, which is answered with a reason.
Findings S1 to S3 come from a second review of the fixed plan.
These fixes and their tests stand in release 1.0 of ``ugs``.

Release 1.1 adds the ``GROUP_LIMIT`` register after RTL freeze (row C1).
The change was reviewed on the modified RTL in simulation, and findings G1 to G7 come from that review, each with a failing case.
G1, G6 and G7 are fixed.
G2 to G5 are answered in the documents, with the reason why the RTL stays as it is.

Bench runs are named by their plusarg.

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
   * - C1
     - Change after RTL freeze, for release 1.1. A change request asks for a configurable group size, which release 1.0 fixes at 16 users.
     - change
     - ``GROUP_LIMIT`` at 0x01C, unmapped in release 1.0, holds L in [3:0] with reset value 15. A group holds at most L + 1 users, and L is latched when a set starts grouping. At L = 15 the group lists and cycle counts are those of release 1.0. The patch is confined to the register block and the grouping unit. The room flag in the grouping loop becomes a compare with L, and the slack of that loop has not yet been measured.
     - ``+test=limits`` (reset value, read-back, L = 0, 1, 3 and 15, a one-user set at L = 0, core and APB resets), ``+test=limit_write``, ``+test=workload`` at L = 15 against run bench-1
   * - G1
     - ``+test=apb`` on the release 1.1 RTL still lists 0x01C as unmapped and expects ``apb_pslverr`` on a read and on a write of 0xFFFFFFFF. It reports two mismatches, and the function check of sign-off fails. The claim that release 1.1 behaves as release 1.0 at the reset value is also false at the APB port, where a read of 0x01C returns 0x0000000F without an error.
     - serious
     - 0x01C is removed from the bench's unmapped list, and 0x034 stays in it as the unmapped address of the low range. ``GROUP_LIMIT`` joins the reset-value and write and read-back checks. The documents limit the claim to the group stream and the cycle counts.
     - ``+test=apb`` (0x034 and the other unmapped addresses still answer with ``apb_pslverr``), ``+test=limits`` (reset value 0x0000000F, 0xFFFFFFFF reads back as 0x0000000F and 0xFFFFFFF0 as 0, ``THRESH``, ``CTRL`` and ``CORR_ADDR`` undisturbed)
   * - G2
     - A driver that keeps the release 1.0 constant of 16 users writes 0x10 to ``GROUP_LIMIT``. Bits [3:0] are 0, so L = 0 and the register reads back 0 without an error. With T = 255 a 64-user set without conflicts then gives G = 8 and U = 56 (header 0x00380840), and 56 of the 64 users are left unplaced without warning. A write of 0 also means one user and not an unlimited size.
     - minor
     - None in the RTL. The change request defines the field as the group size minus one, and the 5-bit size field proposed with the finding is not taken. The register table and the integration guide give the encoding with examples (15 for 16 users, 0 for one user) and state that bits [31:4] are ignored.
     - ``+test=limits`` (upper bits ignored, L = 0)
   * - G3
     - The change was described as leaving every cycle count unchanged at any L. A 64-user set without conflicts at T = 255, on an idle block with an open group stream, has a ``set_latency`` of 17,946 cycles at L = 15 (G = 4, 21 words), 17,926 at L = 1 (G = 8, U = 48, 29 words) and 17,890 at L = 0 (G = 8, U = 56, 31 words). The output unit scans the rank list once for each group and for the unplaced users, 160 scan steps at L = 15 and 100 at L = 0, and the group words add 4 and 8 cycles.
     - minor
     - None in the RTL. The specification states that the pass cycles and the N cycles of grouping do not depend on L. The output time, and with it the latency and the interval of a set, depends on L as it already depends on T and the data, and the cycle budget gives the worst case from the scan bound.
     - ``+test=limits`` (L values), ``+test=workload`` (``set_cycles``)
   * - G4
     - L is latched on the grouping unit's start pulse, one cycle after the sequencer launches grouping, while T is taken in the launch cycle of the correlation. The two registers thus draw their boundary one cycle apart. A write that the core performs just before the start completes on APB 20 or more ``clk`` cycles after it and still applies to the set in progress, which the wording copied from ``THRESH`` ("a later write applies to the next set") does not cover.
     - minor
     - The latch stays at the start of grouping, because the change request defines it there and it keeps the patch inside the grouping unit. The interface gives the exact boundary. A write that the core has applied before the start pulse applies to that set, one applied in or after that cycle applies to the next, and a write whose APB transfer is in progress at the start can apply to either. It also gives the steps to change L at a known set (set ``CTRL.HOLD``, wait until ``STATUS`` bits 1 and 2 are 0, write ``GROUP_LIMIT``, clear ``HOLD``).
     - ``+test=limit_write`` (write while a set is grouping, that set keeps its L and the next set uses the new one)
   * - G5
     - ``ID`` still reads 0x55475301 in release 1.1, so software cannot read which release the block is.
     - minor
     - None. ``ID`` is kept. The interface and the integration guide state that a read of 0x01C answers without ``apb_pslverr`` in release 1.1 and with it in release 1.0.
     - ``+test=apb`` (``ID`` value), ``+test=limits`` (0x01C answers without ``apb_pslverr``)
   * - G6
     - The Python reference model and the testbench model fix the group size at 16. A field named ``limit`` added to the testbench's user set is shadowed by a local variable of ``compute()``, so the bench still compiles and its expected frames ignore L.
     - minor
     - The reference model's ``group_users`` and ``process_set`` take a ``group_limit`` argument, and the testbench's user set a ``group_limit`` field. Model self-checks cover L = 0 and T = 255 with 64 users (31 words, header 0x00380840, unplaced words 0x0B0A0908 to 0x3F3E3D3C).
     - model self-checks, ``+test=limits``
   * - G7
     - The documents still give groups of 16 users, M of 1 to 16 and release 1.0, and they have no ``GROUP_LIMIT`` register, collision row or reset behaviour. The frame does not carry L, so the precoder cannot tell which L produced a frame.
     - minor
     - The specification, the interface and the integration guide describe release 1.1 with the group size L + 1, the grouping rule with L, the non-empty groups 0 to G-1 at any L, the latch point, the register and its encoding, M of 1 to L + 1, the collision row, the resets and the probe of 0x01C. They state that the frame does not carry L and give the steps to change L at a known set.
     - *UGS user-grouping scheduler*, *UGS interface* and *UGS integration guide*, release 1.1
