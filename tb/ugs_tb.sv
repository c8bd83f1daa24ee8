// UGS top-level testbench
module ugs_tb #(
  parameter int LANES = 8
);
  import ugs_tb_model::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS = 12'h010;
  localparam logic [11:0] ADDR_SAT_COUNT = 12'h014;
  localparam logic [11:0] ADDR_SET_COUNT = 12'h018;
  localparam logic [11:0] ADDR_GROUP_LIMIT = 12'h01C;
  localparam logic [11:0] ADDR_CORR_ADDR = 12'h020;
  localparam logic [11:0] ADDR_CORR_DATA = 12'h024;
  localparam logic [11:0] ADDR_CONF_ADDR = 12'h028;
  localparam logic [11:0] ADDR_CONF_LO = 12'h02C;
  localparam logic [11:0] ADDR_CONF_HI = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5547_5301;
  localparam int CASE_WORDS = 16384;
  localparam int APB_TIMEOUT = 400;

  // Clocks and resets
  real period_ns = 1.111;
  real pclk_period_ns = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit clk_run = 1'b1;
  bit pclk_run = 1'b1;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Ports
  logic [63:0] s_axis_ch_tdata = '0;
  logic [15:0] s_axis_ch_tuser = '0;
  logic s_axis_ch_tlast = 1'b0;
  logic s_axis_ch_tvalid = 1'b0;
  logic s_axis_ch_tready;
  logic [31:0] m_axis_grp_tdata;
  logic m_axis_grp_tlast;
  logic m_axis_grp_tvalid;
  logic m_axis_grp_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ugs dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_ch_tdata(s_axis_ch_tdata),
    .s_axis_ch_tuser(s_axis_ch_tuser),
    .s_axis_ch_tlast(s_axis_ch_tlast),
    .s_axis_ch_tvalid(s_axis_ch_tvalid),
    .s_axis_ch_tready(s_axis_ch_tready),
    .m_axis_grp_tdata(m_axis_grp_tdata),
    .m_axis_grp_tlast(m_axis_grp_tlast),
    .m_axis_grp_tvalid(m_axis_grp_tvalid),
    .m_axis_grp_tready(m_axis_grp_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Drive the core clock
  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    // Round the high phase down to whole picoseconds so that the two phases add up to the period
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high);
      if (clk_run) begin
        clk = 1'b1;
      end
      #(high);
      clk = 1'b0;
    end
  end

  // Drive the APB clock, offset so that its edges drift against clk
  // A run can lock pclk to exactly nine clk periods. The next rising pclk edge is then moved to a third of a clk
  // period after a rising clk edge, and the two clocks keep that phase, away from each other's edges.
  bit pclk_lock = 1'b0;

  initial begin : apb_clock
    real high;
    bit locked;
    locked = 1'b0;
    #(3.217);
    forever begin
      if (pclk_lock && !locked) begin
        pclk_period_ns = 9.0 * period_ns;
        @(posedge clk);
        #(0.3 * period_ns);
        locked = 1'b1;
      end
      high = $floor(pclk_period_ns * 500.0) / 1000.0;
      if (pclk_run) begin
        pclk = 1'b1;
      end
      #(high);
      pclk = 1'b0;
      #(pclk_period_ns - high);
    end
  end

  longint cycle = 0;
  longint pcycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  // Errors
  int errors = 0;
  int print_limit = 40;
  int words_checked = 0;
  string test_name = "workload";

  function automatic void fail(string text);
    errors++;
    if (errors <= print_limit) begin
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("%s: %0d group words checked", test_name, words_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d mismatches", test_name, errors);
    end
    $finish;
  endtask

  // Channel stream source

  typedef struct {
    logic [63:0] data;
    logic [15:0] user;
    logic last;
    int first_of;
    int last_of;
  } beat_t;

  user_set catalog[$];
  user_set expected[$];
  beat_t channel_queue[$];
  int channel_gap_pct = 0;
  bit channel_pending = 1'b0;
  bit channel_reset_seen = 1'b0;

  always @(negedge rst_n) begin
    channel_reset_seen = 1'b1;
  end

  // A core reset drops what was queued; beats queued during the reset wait for its end
  always @(negedge clk) begin : channel_source
    if (channel_reset_seen) begin
      channel_queue.delete();
      channel_reset_seen = 1'b0;
    end
    if (!rst_n) begin
      s_axis_ch_tvalid = 1'b0;
      s_axis_ch_tlast = 1'b0;
      channel_pending = 1'b0;
    end else begin
      // Retire the beat taken at the last rising edge
      if (channel_pending) begin
        beat_t taken;
        taken = channel_queue.pop_front();
        if (taken.first_of >= 0) begin
          catalog[taken.first_of].first_cycle = cycle;
        end
        if (taken.last_of >= 0) begin
          expected.push_back(catalog[taken.last_of]);
        end
        s_axis_ch_tvalid = 1'b0;
      end

      // Offer the next beat unless a gap is drawn
      if (!s_axis_ch_tvalid && channel_queue.size() > 0) begin
        if (int'($urandom_range(99)) >= channel_gap_pct) begin
          s_axis_ch_tdata = channel_queue[0].data;
          s_axis_ch_tuser = channel_queue[0].user;
          s_axis_ch_tlast = channel_queue[0].last;
          s_axis_ch_tvalid = 1'b1;
        end
      end
      channel_pending = s_axis_ch_tvalid && s_axis_ch_tready;
    end
  end

  // Queue a whole set, or a set cut by a framing error
  function automatic void push_user(user_set s, int u, int beats, bit last_on_final, int first_of, int last_of);
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.data = s.beat(u, b);
      beat.user = (b == 0) ? 16'(s.metric[u]) : 16'($urandom());
      beat.last = last_on_final && (b == beats - 1);
      beat.first_of = (u == 0 && b == 0) ? first_of : -1;
      beat.last_of = (b == beats - 1) ? last_of : -1;
      channel_queue.push_back(beat);
    end
  endfunction

  function automatic int register_set(user_set s);
    s.first_cycle = -1;
    s.done_cycle = -1;
    s.matched_limit = -1;
    s.compute();
    catalog.push_back(s);
    return catalog.size() - 1;
  endfunction

  function automatic void queue_users(user_set s, int index, int first, int count);
    for (int u = first; u < first + count; u++) begin
      push_user(s, u, 16, u == s.users - 1, index, (u == s.users - 1) ? index : -1);
    end
  endfunction

  function automatic void queue_set(user_set s);
    queue_users(s, register_set(s), 0, s.users);
  endfunction

  // Two users whose inner product cancels only over the full 64 antennas
  function automatic user_set new_orthogonal_pair(string name);
    user_set s;
    s = new(2, name);
    for (int a = 0; a < ANTENNAS; a++) begin
      s.sample_i[0][a] = 100;
      s.sample_i[1][a] = (a < 32) ? 100 : -100;
    end
    s.metric[0] = 7;
    s.metric[1] = 300;
    return s;
  endfunction

  function automatic user_set new_clustered(int users, int threshold, string name);
    user_set s;
    s = new(users, name);
    s.fill_clustered(int'($urandom_range(8, 1)), int'($urandom_range(1)));
    s.threshold = threshold;
    return s;
  endfunction

  // Group stream sink and checker

  bit core_reset_checks = 1'b0;
  int group_ready_pct = 100;
  bit group_pending = 1'b0;
  bit group_stalled = 1'b0;
  bit group_reset_seen = 1'b0;
  logic [31:0] group_data = '0;
  logic group_last = 1'b0;
  int word_index = 0;
  int set_mismatches = 0;
  int sequence_number = 0;
  int sets_completed = 0;
  int sets_since_reset = 0;
  bit quiet_sets = 1'b0;

  always @(negedge rst_n) begin
    group_reset_seen = 1'b1;
  end

  bit [31:0] frame_words[$];

  function automatic bit frame_is(user_set s, bit [31:0] want[$]);
    if (frame_words.size() != want.size()) begin
      return 1'b0;
    end
    foreach (want[w]) begin
      bit [31:0] word;
      word = want[w];
      if (w == 0) begin
        word[31:24] = 8'(sequence_number);
      end
      if (frame_words[w] !== word) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Judge a whole frame that may come from either of two limits
  function automatic void judge_either(user_set s);
    if (frame_is(s, s.words)) begin
      s.matched_limit = s.limit;
    end else if (frame_is(s, s.alternative)) begin
      s.matched_limit = s.alternative_limit;
    end else begin
      s.matched_limit = -1;
      fail($sformatf("%s: frame of %0d words is neither the L %0d frame (%0d words) nor the L %0d frame (%0d words)",
                     s.name, frame_words.size(), s.limit, s.words.size(), s.alternative_limit,
                     s.alternative.size()));
      for (int w = 0; w < 6 && w < frame_words.size(); w++) begin
        $display("    word %0d: got %08h, L %0d %08h, L %0d %08h", w, frame_words[w], s.limit,
                 w < s.words.size() ? s.words[w] : 0, s.alternative_limit,
                 w < s.alternative.size() ? s.alternative[w] : 0);
      end
    end
  endfunction

  function automatic void close_frame(user_set s);
    s.done_cycle = cycle;
    if (!quiet_sets) begin
      $display("  %s: %0d users, T %0d, L %0d, %0d groups, %0d unplaced, sequence %0d, done at cycle %0d", s.name,
               s.users, s.threshold, s.matched_limit, s.group_count, s.unplaced_count, sequence_number, cycle);
    end
    expected.pop_front();
    frame_words.delete();
    word_index = 0;
    set_mismatches = 0;
    sequence_number = (sequence_number + 1) % 256;
    sets_completed++;
    sets_since_reset++;
  endfunction

  function automatic void take_word(logic [31:0] data, logic last);
    user_set s;
    bit [31:0] want;
    words_checked++;
    if (expected.size() == 0) begin
      fail($sformatf("group word %08h arrived with no set outstanding", data));
      return;
    end
    s = expected[0];

    // Collect a frame with two acceptable forms and judge it whole
    if (s.alternative.size() > 0) begin
      frame_words.push_back(data);
      word_index++;
      if (last) begin
        judge_either(s);
        close_frame(s);
      end
      return;
    end

    if (word_index < s.words.size()) begin
      want = s.words[word_index];
      if (word_index == 0) begin
        want[31:24] = 8'(sequence_number);
      end
      if (data !== want || last !== (word_index == s.words.size() - 1)) begin
        set_mismatches++;
        if (set_mismatches <= 4) begin
          fail($sformatf("%s word %0d: got %08h last %0d, expected %08h last %0d", s.name, word_index, data, last,
                         want, word_index == s.words.size() - 1));
        end else begin
          errors++;
        end
      end
    end else begin
      fail($sformatf("%s: extra word %0d %08h", s.name, word_index, data));
    end
    word_index++;
    if (last) begin
      if (word_index != s.words.size()) begin
        fail($sformatf("%s: %0d words, expected %0d", s.name, word_index, s.words.size()));
      end
      s.matched_limit = s.limit;
      close_frame(s);
    end
  endfunction

  // Judge nothing before the first reset has acted
  always @(negedge clk) begin : group_sink
    if (!core_reset_checks) begin
      m_axis_grp_tready = 1'b0;
    end else if (!rst_n || group_reset_seen) begin
      expected.delete();
      frame_words.delete();
      word_index = 0;
      set_mismatches = 0;
      sequence_number = 0;
      sets_since_reset = 0;
      group_pending = 1'b0;
      group_stalled = 1'b0;
      group_reset_seen = 1'b0;
      m_axis_grp_tready = int'($urandom_range(99)) < group_ready_pct;
    end else begin
      // Check the word taken at the last rising edge
      if (group_pending) begin
        take_word(group_data, group_last);
      end

      // Hold tdata and tlast while stalled
      if (group_stalled) begin
        if (m_axis_grp_tvalid !== 1'b1) begin
          fail("m_axis_grp_tvalid fell before the word was taken");
        end else if (m_axis_grp_tdata !== group_data || m_axis_grp_tlast !== group_last) begin
          fail($sformatf("group word changed while stalled: %08h to %08h", group_data, m_axis_grp_tdata));
        end
      end

      m_axis_grp_tready = int'($urandom_range(99)) < group_ready_pct;
      group_data = m_axis_grp_tdata;
      group_last = m_axis_grp_tlast;
      group_pending = m_axis_grp_tvalid && m_axis_grp_tready;
      group_stalled = m_axis_grp_tvalid && !m_axis_grp_tready;
    end
  end

  // Port checks in and just after reset

  bit apb_reset_checks = 1'b0;
  int core_edges_after_reset = 99;
  int apb_edges_after_reset = 99;

  realtime core_reset_time = 0.0;

  always @(negedge rst_n) begin
    core_reset_checks = 1'b1;
    core_reset_time = $realtime;
  end

  always @(negedge presetn) begin
    apb_reset_checks = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_after_reset <= 0;
      if (core_reset_checks && (s_axis_ch_tready !== 1'b0 || m_axis_grp_tvalid !== 1'b0)) begin
        fail($sformatf("tready %b, tvalid %b at a clk edge in core reset (rst_n fell at %0.3f ns)", s_axis_ch_tready,
                       m_axis_grp_tvalid, core_reset_time));
      end
    end else if (core_edges_after_reset < 99) begin
      core_edges_after_reset <= core_edges_after_reset + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && core_reset_checks && core_edges_after_reset <= 1) begin
      if (s_axis_ch_tready !== 1'b0 || m_axis_grp_tvalid !== 1'b0) begin
        fail($sformatf("tready %b, tvalid %b in the first cycle after core reset", s_axis_ch_tready,
                       m_axis_grp_tvalid));
      end
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_edges_after_reset <= 0;
      if (apb_reset_checks && apb_pready !== 1'b0) begin
        fail("apb_pready high at a pclk edge in APB reset");
      end
    end else if (apb_edges_after_reset < 99) begin
      apb_edges_after_reset <= apb_edges_after_reset + 1;
    end
  end

  always @(negedge pclk) begin
    if (presetn && apb_reset_checks && apb_edges_after_reset <= 1 && apb_pready !== 1'b0) begin
      fail("apb_pready high in the first cycle after APB reset");
    end
  end

  // APB master

  bit apb_reset_seen = 1'b0;
  realtime apb_end_time = -1.0;

  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
  end

  // Run one transfer; a transfer that meets presetn is abandoned as the bridge would be
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    waited = 0;

    // Start right behind the last transfer half of the time, with no idle cycle between them
    if ($realtime != apb_end_time || $urandom_range(1) == 0) begin
      @(negedge pclk);
    end
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_reset_seen = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'($urandom());
    @(negedge pclk);
    apb_penable = 1'b1;
    while (1) begin
      if (!presetn || apb_reset_seen) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %03h got no pready in %0d cycles", write ? "write" : "read", addr, APB_TIMEOUT));
        aborted = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    if (apb_reset_seen) begin
      aborted = 1'b1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_end_time = $realtime;
    if (!aborted && error && !write && rdata !== '0) begin
      fail($sformatf("APB read of %03h with pslverr returned %08h, not 0", addr, rdata));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_transfer(1'b1, addr, data, rdata, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB write %03h = %08h: pslverr %0d, aborted %0d", addr, data, error, aborted));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(1'b0, addr, '0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("APB read %03h: pslverr %0d, aborted %0d", addr, error, aborted));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", what, data, want, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_transfer(write, addr, 32'hFFFF_FFFF, data, error, aborted);
    if (!error || aborted) begin
      fail($sformatf("%s: pslverr %0d, aborted %0d, expected an error", what, error, aborted));
    end
  endtask

  // Read one stored pair value through the window
  task automatic read_pair(input int a, input int b, output int value);
    logic [31:0] data;
    apb_write(ADDR_CORR_ADDR, {18'd0, 6'(b), 2'd0, 6'(a)});
    apb_read(ADDR_CORR_DATA, data);
    value = int'(data[15:0]);
    if (data[31:16] !== '0) begin
      fail($sformatf("CORR_DATA upper bits %04h for pair (%0d, %0d)", data[31:16], a, b));
    end
  endtask

  task automatic read_conflict_row(input int row, output bit [63:0] bits);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(ADDR_CONF_ADDR, 32'(row));
    apb_read(ADDR_CONF_LO, low);
    apb_read(ADDR_CONF_HI, high);
    bits = {high, low};
  endtask

  task automatic write_threshold(input int value);
    apb_write(ADDR_THRESH, 32'(value));
    apb_expect(ADDR_THRESH, 32'(value), 32'hFFFF_FFFF, "THRESH read back");
  endtask

  // Sequencing helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Stretch a wait sized for eight lanes by the pass count of a 64-user set, which leaves it unchanged at eight
  function automatic int lane_limit(int limit);
    return int'(longint'(limit) * pass_count(64, LANES) / pass_count(64, 8));
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    limit = lane_limit(limit);
    waited = 0;
    while ((expected.size() > 0 || channel_queue.size() > 0 || m_axis_grp_tvalid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d sets and %0d beats left after %0d cycles", what, expected.size(), channel_queue.size(),
                     limit));
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_done(input user_set s, input int limit);
    int waited;
    limit = lane_limit(limit);
    waited = 0;
    while (s.done_cycle < 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s not sent after %0d cycles", s.name, limit));
    end
  endtask

  task automatic wait_loaded(input int limit);
    int waited;
    waited = 0;
    while (channel_queue.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("channel stream stalled with %0d beats left", channel_queue.size()));
    end
  endtask

  // Bound a set's latency on an idle block by its loading and the passes it runs
  // The margin covers the pipeline, grouping and a following set's conflict-row clear, but not an unskipped pass.
  function automatic void check_latency(user_set s);
    longint bound;
    longint latency;
    bound = 18 * s.users + 64 * pass_count(s.users, LANES) + 4 * s.users + 2 * s.words.size() + 800;
    latency = s.done_cycle - s.first_cycle;
    $display("  %s: latency %0d cycles, bound %0d", s.name, latency, bound);
    if (s.done_cycle < 0 || latency > bound) begin
      fail($sformatf("%s: latency %0d cycles on an idle block, over %0d", s.name, latency, bound));
    end
  endfunction

  // Move to a random moment at least 50 ps from any edge of a running clock
  // A reset edge on a clock edge would make the port checks race the reset flops.
  task automatic away_from_clk();
    if ($urandom_range(1) == 1) begin
      @(posedge clk);
    end else begin
      @(negedge clk);
    end
    #((0.05 + $urandom_range(350) / 1000.0) * period_ns);
  endtask

  task automatic away_from_pclk();
    if ($urandom_range(1) == 1) begin
      @(posedge pclk);
    end else begin
      @(negedge pclk);
    end
    #((0.05 + $urandom_range(350) / 1000.0) * pclk_period_ns);
  endtask

  // Assert presetn at an odd moment between pclk edges and hold it
  task automatic apb_reset(input real length_ns);
    away_from_pclk();
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic start_up();
    #(2.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(60.0);
    away_from_pclk();
    presetn = 1'b1;
    away_from_clk();
    rst_n = 1'b1;
    repeat (8) @(negedge pclk);
  endtask

  // Runs

  // Sustained 64-user sets on unthrottled streams
  task automatic test_workload();
    longint set_cycles;
    longint latency;
    longint interval;
    channel_gap_pct = 0;
    group_ready_pct = 100;
    for (int k = 0; k < 5; k++) begin
      queue_set(new_clustered(64, THRESH_RESET, $sformatf("workload set %0d", k)));
    end
    wait_idle(5 * 18000 + 4000, "workload");
    set_cycles = 0;
    for (int k = 1; k < 5; k++) begin
      interval = catalog[k].done_cycle - catalog[k-1].done_cycle;
      $display("  interval between sets %0d and %0d: %0d cycles", k - 1, k, interval);
      if (catalog[k].done_cycle < 0 || catalog[k-1].done_cycle < 0) begin
        fail($sformatf("workload set %0d did not complete", k));
      end else if (interval > set_cycles) begin
        set_cycles = interval;
      end
    end
    latency = catalog[0].done_cycle - catalog[0].first_cycle;
    apb_expect(ADDR_SET_COUNT, 32'd5, 32'h0000_FFFF, "SET_COUNT after the workload");
    $display("FIGURE set_cycles %0d", set_cycles);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE set_latency %0d", latency);
    $display("FIGURE cycles %0d", set_cycles);
  endtask

  // Random sets of 1, 2, 63, 64 and other sizes in batches of one threshold
  task automatic test_random();
    int sizes[4][3];
    int threshold;
    int total;
    int first;
    sizes = '{'{64, 1, 2}, '{63, 0, 0}, '{0, 1, 0}, '{0, 0, 0}};
    sizes[1][1] = int'($urandom_range(30, 3));
    sizes[2][0] = int'($urandom_range(48, 31));
    sizes[3][0] = int'($urandom_range(16, 2));
    sizes[3][1] = int'($urandom_range(12, 2));
    sizes[3][2] = int'($urandom_range(8, 2));
    total = 0;
    for (int batch = 0; batch < 4; batch++) begin
      threshold = (batch == 0) ? THRESH_RESET : int'($urandom_range(96, 2));
      write_threshold(threshold);
      first = catalog.size();
      for (int k = 0; k < 3; k++) begin
        if (sizes[batch][k] > 0) begin
          queue_set(new_clustered(sizes[batch][k], threshold, $sformatf("random batch %0d set %0d", batch, k)));
          total++;
        end
      end
      wait_idle(60000, "random batch");
      check_latency(catalog[first]);
    end
    apb_expect(ADDR_SET_COUNT, 32'(total), 32'h0000_FFFF, "SET_COUNT after the random sets");
  endtask

  // Full-scale, saturated, zero and tiny vectors at the threshold limits
  task automatic test_extremes();
    user_set s;
    int saturated;
    saturated = 0;

    write_threshold(255);
    s = new(64, "extremes, 64 users, T 255");
    s.fill_extremes();
    s.threshold = 255;
    queue_set(s);
    saturated += s.saturated;
    wait_idle(20000, "extremes T 255");

    write_threshold(0);
    s = new(24, "extremes, 24 users, T 0");
    s.fill_extremes();
    s.threshold = 0;
    queue_set(s);
    saturated += s.saturated;
    wait_idle(20000, "extremes T 0");

    // Give each user one full-scale sample on its own antenna: no pair conflicts
    write_threshold(THRESH_RESET);
    s = new(40, "one antenna each, T 32");
    for (int u = 0; u < 40; u++) begin
      s.sample_i[u][u] = (u % 2 == 0) ? 127 : -128;
      s.sample_q[u][u] = (u % 3 == 0) ? 0 : 100;
      s.metric[u] = 40 - u;
    end
    s.threshold = THRESH_RESET;
    queue_set(s);
    saturated += s.saturated;
    wait_idle(20000, "one antenna each");

    // Zero, tiny and one full-scale vector, where n' = 0 conflicts with every user
    for (int t = 0; t < 2; t++) begin
      write_threshold(t == 0 ? 255 : 128);
      s = new(12, $sformatf("zero and tiny vectors, T %0d", t == 0 ? 255 : 128));
      for (int u = 0; u < 12; u++) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          s.sample_i[u][a] = 0;
          s.sample_q[u][a] = 0;
        end
        s.metric[u] = (u * 7919) % 65536;
      end
      s.sample_i[2][0] = 1;
      s.sample_q[3][5] = -1;
      s.sample_i[4][9] = 8;
      s.sample_q[5][9] = 8;
      s.sample_i[6][9] = -8;
      s.sample_q[6][10] = 8;
      s.sample_i[7][63] = 127;
      s.sample_i[8][63] = -128;
      s.sample_q[9][0] = -128;
      s.sample_i[9][0] = 127;
      for (int a = 0; a < ANTENNAS; a++) begin
        s.sample_i[10][a] = (a % 2 == 0) ? 1 : -1;
        s.sample_q[11][a] = 1;
      end
      s.threshold = (t == 0) ? 255 : 128;
      queue_set(s);
      saturated += s.saturated;
      wait_idle(20000, "zero and tiny vectors");
    end

    // Saturated samples counted since reset, then cleared by any write
    apb_expect(ADDR_SAT_COUNT, 32'(saturated > 65535 ? 65535 : saturated), 32'hFFFF_FFFF, "SAT_COUNT");
    apb_write(ADDR_SAT_COUNT, 32'h0000_1234);
    apb_expect(ADDR_SAT_COUNT, 32'd0, 32'hFFFF_FFFF, "SAT_COUNT after a write");

    // Saturate the count with sets of 8 users of all -128 samples, 1,024 each
    write_threshold(THRESH_RESET);
    $display("  sending 66 sets of 8 users of all -128 samples");
    quiet_sets = 1'b1;
    for (int k = 0; k < 66; k++) begin
      s = new(8, $sformatf("all -128, set %0d", k));
      for (int u = 0; u < 8; u++) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          s.sample_i[u][a] = -128;
          s.sample_q[u][a] = -128;
        end
        s.metric[u] = (u + k) % 8;
      end
      queue_set(s);
      if (k == 31) begin
        wait_idle(40000, "all -128 sets");
        apb_expect(ADDR_SAT_COUNT, 32'd32768, 32'hFFFF_FFFF, "SAT_COUNT after 32 sets of all -128");
      end
    end
    wait_idle(60000, "all -128 sets");
    quiet_sets = 1'b0;
    apb_expect(ADDR_SAT_COUNT, 32'h0000_FFFF, 32'hFFFF_FFFF, "SAT_COUNT held at its limit");
  endtask

  // Random gaps on the channel stream and random tready on the group stream
  task automatic test_backpressure();
    int threshold;
    int stalls;
    threshold = int'($urandom_range(64, 4));
    write_threshold(threshold);
    channel_gap_pct = 40;
    group_ready_pct = 40;
    queue_set(new_clustered(64, threshold, "throttled 64 users"));
    queue_set(new_clustered(3, threshold, "throttled 3 users"));
    queue_set(new_clustered(17, threshold, "throttled 17 users"));
    queue_set(new_clustered(1, threshold, "throttled 1 user"));
    wait_idle(40000, "throttled sets");

    // Starve the group stream so that both set slots fill and the loader stalls
    channel_gap_pct = 0;
    group_ready_pct = 3;
    for (int k = 0; k < 4; k++) begin
      queue_set(new_clustered(24, threshold, $sformatf("starved output set %0d", k)));
    end
    stalls = 0;
    while (channel_queue.size() > 0) begin
      @(negedge clk);
      if (s_axis_ch_tvalid && !s_axis_ch_tready) begin
        stalls++;
      end
    end
    $display("  channel stream stalled %0d cycles", stalls);
    if (stalls < 100) begin
      fail("loader did not hold off the channel stream while both set slots were busy");
    end
    wait_idle(60000, "starved output sets");
    group_ready_pct = 100;
  endtask

  // Short user, dropped set and long set
  task automatic test_framing();
    user_set s;
    user_set partial;
    int index;
    int threshold;
    threshold = int'($urandom_range(48, 4));
    write_threshold(threshold);

    // Cut the sixth user after seven beats
    s = new_clustered(5, threshold, "short set, 5 whole users");
    partial = new_clustered(1, threshold, "partial user");
    index = register_set(s);
    queue_users(s, index, 0, 5);
    for (int b = 0; b < 16; b++) begin
      channel_queue[channel_queue.size() - 1 - b].last = 1'b0;
      channel_queue[channel_queue.size() - 1 - b].last_of = -1;
    end
    push_user(partial, 0, 7, 1'b1, -1, index);
    wait_idle(20000, "short set");
    apb_expect(ADDR_ERRORS, 32'h1, 32'hFFFF_FFFF, "ERRORS after a short set");
    apb_write(ADDR_ERRORS, 32'h1);
    apb_expect(ADDR_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS after clearing SHORT");

    // Drop a set cut inside its first user, then send a good one
    push_user(partial, 0, 4, 1'b1, -1, -1);
    queue_set(new_clustered(3, threshold, "set after a dropped set"));
    wait_idle(20000, "dropped set");
    apb_expect(ADDR_ERRORS, 32'h1, 32'hFFFF_FFFF, "ERRORS after a dropped set");
    apb_expect(ADDR_SET_COUNT, 32'd2, 32'h0000_FFFF, "SET_COUNT after a dropped set");

    // Drop a set whose only beat carries tlast, then send three good ones
    apb_write(ADDR_ERRORS, 32'h1);
    push_user(partial, 0, 1, 1'b1, -1, -1);
    wait_loaded(2000);
    wait_cycles(20);
    apb_expect(ADDR_STATUS, 32'h0, 32'h7, "STATUS after a one-beat set");
    apb_expect(ADDR_ERRORS, 32'h1, 32'hFFFF_FFFF, "ERRORS after a one-beat set");
    for (int k = 0; k < 3; k++) begin
      queue_set(new_clustered(k + 2, threshold, "set after a one-beat set"));
    end
    wait_idle(20000, "sets after a one-beat set");
    apb_expect(ADDR_SET_COUNT, 32'd5, 32'h0000_FFFF, "SET_COUNT after a one-beat set");

    // Run 64 users on without tlast; the next beat starts a new set
    s = new_clustered(64, threshold, "long set closed at 64 users");
    index = register_set(s);
    queue_users(s, index, 0, 64);
    channel_queue[channel_queue.size() - 1].last = 1'b0;
    queue_set(new_clustered(2, threshold, "set after a long set"));
    wait_idle(20000, "long set");
    apb_expect(ADDR_ERRORS, 32'h3, 32'hFFFF_FFFF, "ERRORS after a long set");
    apb_write(ADDR_ERRORS, 32'h1);
    apb_expect(ADDR_ERRORS, 32'h2, 32'hFFFF_FFFF, "ERRORS after clearing SHORT alone");
    apb_write(ADDR_ERRORS, 32'h2);
    apb_expect(ADDR_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS after clearing LONG");

    // A short cut of the last of 64 users leaves 63
    s = new_clustered(63, threshold, "short 64th user, 63 whole users");
    index = register_set(s);
    queue_users(s, index, 0, 63);
    for (int b = 0; b < 16; b++) begin
      channel_queue[channel_queue.size() - 1 - b].last = 1'b0;
      channel_queue[channel_queue.size() - 1 - b].last_of = -1;
    end
    push_user(partial, 0, 15, 1'b1, -1, index);
    wait_idle(20000, "short 64th user");
    apb_expect(ADDR_ERRORS, 32'h1, 32'hFFFF_FFFF, "ERRORS after a short 64th user");
    apb_expect(ADDR_SET_COUNT, 32'd8, 32'h0000_FFFF, "SET_COUNT after the framing sets");
  endtask
  // Registers, windows, threshold timing and the hold bit
  task automatic test_apb();
    logic [31:0] data;
    user_set first;
    user_set second;
    user_set held;
    int value;
    int other;
    int index;
    bit [63:0] bits;
    logic [11:0] unmapped[8];
    logic [11:0] read_only[6];

    // Check reset values
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
    apb_expect(ADDR_THRESH, THRESH_RESET, 32'hFFFF_FFFF, "THRESH reset value");
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    apb_expect(ADDR_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS reset value");
    apb_expect(ADDR_SAT_COUNT, 32'h0, 32'hFFFF_FFFF, "SAT_COUNT reset value");
    apb_expect(ADDR_SET_COUNT, 32'h0, 32'hFFFF_FFFF, "SET_COUNT reset value");
    apb_expect(ADDR_CORR_ADDR, 32'h0, 32'hFFFF_FFFF, "CORR_ADDR reset value");
    apb_expect(ADDR_CONF_ADDR, 32'h0, 32'hFFFF_FFFF, "CONF_ADDR reset value");

    // Write and read back, with unused bits reading 0
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL all ones");
    apb_write(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL cleared");
    apb_write(ADDR_THRESH, 32'hFFFF_FFFF);
    apb_expect(ADDR_THRESH, 32'hFF, 32'hFFFF_FFFF, "THRESH all ones");
    apb_write(ADDR_THRESH, 32'h5A5A_5AA5);
    apb_expect(ADDR_THRESH, 32'hA5, 32'hFFFF_FFFF, "THRESH pattern");
    apb_write(ADDR_CORR_ADDR, 32'hFFFF_FFFF);
    apb_expect(ADDR_CORR_ADDR, 32'h3F3F, 32'hFFFF_FFFF, "CORR_ADDR all ones");
    apb_write(ADDR_CORR_ADDR, 32'h0000_2A15);
    apb_expect(ADDR_CORR_ADDR, 32'h2A15, 32'hFFFF_FFFF, "CORR_ADDR pattern");
    apb_write(ADDR_CONF_ADDR, 32'hFFFF_FFFF);
    apb_expect(ADDR_CONF_ADDR, 32'h7F, 32'hFFFF_FFFF, "CONF_ADDR all ones");
    apb_write(ADDR_CONF_ADDR, 32'h45);
    apb_expect(ADDR_CONF_ADDR, 32'h45, 32'hFFFF_FFFF, "CONF_ADDR pattern");

    // Ignore writes to read-only registers without an error
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SET_COUNT, ADDR_CORR_DATA, ADDR_CONF_LO, ADDR_CONF_HI};
    foreach (read_only[k]) begin
      apb_write(read_only[k], 32'hFFFF_FFFF);
    end
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    apb_expect(ADDR_SET_COUNT, 32'h0, 32'hFFFF_FFFF, "SET_COUNT after a write");

    // Reject unmapped addresses and a pair of one user
    unmapped = '{12'h044, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unmapped[k]) begin
      apb_expect_error(1'b0, unmapped[k], $sformatf("read of unmapped %03h", unmapped[k]));
      apb_expect_error(1'b1, unmapped[k], $sformatf("write of unmapped %03h", unmapped[k]));
    end
    apb_expect(ADDR_THRESH, 32'hA5, 32'hFFFF_FFFF, "THRESH after unmapped writes");
    apb_write(ADDR_CORR_ADDR, 32'h0000_0505);
    apb_expect_error(1'b0, ADDR_CORR_DATA, "CORR_DATA of pair (5, 5)");

    // Write the threshold while the first set correlates; it applies to the second
    apb_write(ADDR_THRESH, THRESH_RESET);
    first = new_clustered(32, THRESH_RESET, "apb set 1");
    queue_set(first);
    wait_loaded(3000);
    wait_cycles(40);
    apb_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS correlating");
    apb_write(ADDR_THRESH, 32'd9);
    second = new_clustered(64, 9, "apb set 2, T written during set 1");
    queue_set(second);

    // Read the windows while set 1 correlates: rows hold only its conflicts so far
    wait_cycles(600);
    for (int u = 0; u < 32; u += 5) begin
      read_conflict_row(u, bits);
      if ((bits & ~first.row[u]) != '0) begin
        fail($sformatf("conflict row %0d during set 1 is %016h, final %016h", u, bits, first.row[u]));
      end
      read_pair(u, (u + 7) % 32, value);
    end
    wait_done(first, 20000);
    check_latency(first);

    // While set 2 correlates a stored value is set 1's or set 2's
    wait_cycles(1000);
    apb_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS correlating set 2");
    for (int k = 0; k < 24; k++) begin
      int a;
      int b;
      a = int'($urandom_range(62));
      b = int'($urandom_range(63, a + 1));
      read_pair(a, b, value);
      other = (b < 32) ? first.value[a][b] : 0;
      if (value != other && value != second.value[a][b]) begin
        fail($sformatf("pair (%0d, %0d) during set 2 reads %0d, not %0d or %0d", a, b, value, other,
                       second.value[a][b]));
      end
    end
    wait_idle(20000, "apb set 2");
    apb_expect(ADDR_STATUS, 32'h0000_4008, 32'h0000_7F0F, "STATUS after set 2");
    apb_expect(ADDR_SET_COUNT, 32'd2, 32'h0000_FFFF, "SET_COUNT after set 2");

    // Hold the next set and read the whole of set 2
    apb_write(ADDR_CTRL, 32'h1);
    held = new_clustered(10, 9, "apb set 3, held");
    index = register_set(held);
    queue_users(held, index, 0, 4);
    wait_loaded(2000);
    wait_cycles(20);
    apb_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS loading");
    queue_users(held, index, 4, 6);
    wait_loaded(2000);
    wait_cycles(200);
    apb_expect(ADDR_STATUS, 32'h0000_4008, 32'h0000_7F0F, "STATUS with a set held");
    $display("  reading 2016 pair values of set 2");
    for (int a = 0; a < 64; a++) begin
      for (int b = a + 1; b < 64; b++) begin
        if ((a + b) % 7 == 0) begin
          read_pair(b, a, value);
        end else begin
          read_pair(a, b, value);
        end
        if (value != second.value[a][b]) begin
          fail($sformatf("held set 2 pair (%0d, %0d) reads %0d, expected %0d", a, b, value, second.value[a][b]));
        end
      end
    end
    $display("  reading the conflict rows of both set slots");
    for (int row = 0; row < 128; row++) begin
      bit [63:0] want;
      want = (row >= 64) ? second.row[row-64] : ((row < 32) ? first.row[row] : '0);
      read_conflict_row(row, bits);
      if (bits !== want) begin
        fail($sformatf("conflict row %0d reads %016h, expected %016h", row, bits, want));
      end
    end
    if (sets_completed != 2 || expected.size() != 1) begin
      fail("held set was processed");
    end

    // Release the hold with the group stream stopped
    group_ready_pct = 0;
    apb_write(ADDR_CTRL, 32'h0);
    wait_cycles(3000);
    apb_expect(ADDR_STATUS, 32'h4, 32'h4, "STATUS output busy");
    group_ready_pct = 100;
    wait_idle(20000, "apb set 3");
    apb_expect(ADDR_STATUS, 32'h0000_0A08, 32'h0000_7F0F, "STATUS after set 3");
    for (int a = 0; a < 10; a++) begin
      for (int b = a + 1; b < 10; b++) begin
        read_pair(a, b, value);
        if (value != held.value[a][b]) begin
          fail($sformatf("set 3 pair (%0d, %0d) reads %0d, expected %0d", a, b, value, held.value[a][b]));
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      int a;
      int b;
      a = int'($urandom_range(63));
      b = int'($urandom_range(63, 10));
      if (a != b) begin
        read_pair(a, b, value);
        if (value != 0) begin
          fail($sformatf("pair (%0d, %0d) outside set 3 reads %0d, expected 0", a, b, value));
        end
      end
    end
    apb_expect(ADDR_SET_COUNT, 32'd3, 32'h0000_FFFF, "SET_COUNT after set 3");
  endtask
  // Hold a core reset for a time; sets queued during it wait for its end
  task automatic pulse_core_reset(input real length_ns, input int next_users);
    realtime release_time;
    away_from_clk();
    rst_n = 1'b0;
    release_time = $realtime + length_ns;
    @(negedge clk);
    @(negedge clk);
    if (next_users > 0) begin
      queue_set(new_clustered(next_users, THRESH_RESET, "set queued in core reset"));
    end
    #(release_time - $realtime);
    rst_n = 1'b1;
  endtask

  // Read ID over and over; an error is allowed only while the core is held in reset
  bit background_reads = 1'b0;
  bit background_running = 1'b0;
  int background_errors = 0;

  task automatic background_apb();
    logic [31:0] data;
    bit error;
    bit aborted;
    background_running = 1'b1;
    while (background_reads) begin
      apb_transfer(1'b0, ADDR_ID, '0, data, error, aborted);
      if (!aborted && !error && data !== ID_VALUE) begin
        fail($sformatf("ID read %08h during reset traffic", data));
      end
      if (error) begin
        background_errors++;
      end
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_reads = 1'b0;
    while (background_running) begin
      @(negedge pclk);
    end
  endtask

  // Check the block works after a reset: one set, ID and the threshold
  task automatic check_recovery(input int threshold, input string what);
    repeat (4) @(negedge pclk);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
    apb_expect(ADDR_THRESH, 32'(threshold), 32'hFFFF_FFFF, {what, ": THRESH"});
    queue_set(new_clustered(int'($urandom_range(12, 1)), threshold, {what, ": check set"}));
    wait_idle(20000, what);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    int transfer_cycles;
    int apb_cycles;
    longint start;
    int errors_in_reset;
    int sweep_cycles;
    user_set probe;

    // Pulse rst_n alone while loading, correlating and stalled on output, under APB traffic
    background_reads = 1'b1;
    fork
      background_apb();
    join_none
    for (int k = 0; k < 3; k++) begin
      queue_set(new_clustered(20, THRESH_RESET, "set cut by a core reset"));
      queue_set(new_clustered(12, THRESH_RESET, "set cut by a core reset"));
      if (k == 0) begin
        wait_cycles(int'($urandom_range(500, 100)));
      end else if (k == 1) begin
        wait_cycles(int'($urandom_range(2500, 1500)));
      end else begin
        group_ready_pct = 0;
        while (!m_axis_grp_tvalid) begin
          @(negedge clk);
        end
        wait_cycles(int'($urandom_range(40, 2)));
      end
      pulse_core_reset(period_ns * $urandom_range(20, 4), int'($urandom_range(12, 1)));
      group_ready_pct = 100;
      wait_idle(20000, "set after a core reset");
      $display("  core reset %0d in mid-traffic: recovered", k);
    end
    stop_background();
    $display("  %0d background APB reads met the core reset", background_errors);
    apb_expect(ADDR_SET_COUNT, 32'(sets_since_reset), 32'h0000_FFFF, "SET_COUNT after core resets");

    // Pulse presetn alone in mid-traffic: the core goes on and keeps its threshold
    write_threshold(77);
    queue_set(new_clustered(40, 77, "set across an APB reset"));
    queue_set(new_clustered(9, 77, "set across an APB reset"));
    background_reads = 1'b1;
    fork
      background_apb();
    join_none
    wait_cycles(int'($urandom_range(3000, 1000)));
    fork
      apb_reset(pclk_period_ns * $urandom_range(8, 4));
      begin
        @(negedge presetn);
        stop_background();
      end
    join
    apb_transfer(1'b0, ADDR_THRESH, '0, data, error, aborted);
    if (error || aborted || data !== 32'd77) begin
      fail($sformatf("THRESH read in the first cycle after APB reset: %08h, pslverr %0d", data, error));
    end
    wait_idle(40000, "sets across an APB reset");
    apb_expect(ADDR_THRESH, 32'd77, 32'hFFFF_FFFF, "THRESH after an APB reset alone");
    apb_expect(ADDR_SET_COUNT, 32'(sets_since_reset), 32'h0000_FFFF, "SET_COUNT after an APB reset alone");

    // Core reset: the threshold returns to its reset value and STATUS forgets the stored set
    apb_expect(ADDR_STATUS, 32'h8, 32'h8, "STATUS before a core reset");
    pulse_core_reset(period_ns * 4.0, 0);
    repeat (4) @(negedge pclk);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset");
    apb_expect(ADDR_SET_COUNT, 32'h0, 32'hFFFF_FFFF, "SET_COUNT after a core reset");
    check_recovery(THRESH_RESET, "after a core reset alone");

    // Access APB while the core is held in reset
    away_from_clk();
    rst_n = 1'b0;
    errors_in_reset = 0;
    for (int k = 0; k < 3; k++) begin
      apb_transfer(k == 1, k == 2 ? ADDR_ID : ADDR_THRESH, 32'h55, data, error, aborted);
      if (!error || aborted || data !== '0) begin
        fail($sformatf("APB access %0d during core reset: pslverr %0d, data %08h", k, error, data));
      end
    end
    away_from_clk();
    rst_n = 1'b1;
    check_recovery(THRESH_RESET, "after APB access in core reset");

    // Apply minimum-length resets alone and together from random states
    for (int trial = 0; trial < 6; trial++) begin
      int choice;
      choice = trial % 3;
      write_threshold(100 + trial);
      queue_set(new_clustered(int'($urandom_range(24, 1)), 100 + trial, "set before a minimum reset"));
      queue_set(new_clustered(int'($urandom_range(24, 1)), 100 + trial, "set before a minimum reset"));
      wait_cycles(int'($urandom_range(3000)));
      fork
        if (choice != 1) begin
          #($urandom_range(30) * 1.0);
          pulse_core_reset(period_ns * 4.0, 0);
        end
        if (choice != 0) begin
          apb_reset(pclk_period_ns * 4.0);
        end
      join
      if (choice == 1) begin
        wait_idle(20000, "sets across a minimum APB reset");
        check_recovery(100 + trial, "after a minimum APB reset");
      end else begin
        check_recovery(THRESH_RESET, choice == 0 ? "after a minimum core reset" : "after minimum resets together");
      end
    end

    // Measure one threshold write in clk cycles, then put a core reset in each of its cycles
    start = cycle;
    apb_write(ADDR_THRESH, 32'd150);
    transfer_cycles = int'(cycle - start) + 2;
    $display("  THRESH write takes %0d clk cycles", transfer_cycles);
    for (int step = 0; step < 3 * (transfer_cycles + 1); step++) begin
      int k;
      int kind;
      k = step / 3;
      kind = step % 4;
      apb_write(ADDR_THRESH, 32'd150);
      fork
        apb_transfer(kind % 2 == 0, kind == 1 ? ADDR_ID : ADDR_THRESH, 32'd151, data, error, aborted);
        begin
          @(negedge pclk);
          repeat (k) @(posedge clk);
          #((0.05 + 0.4 * (step % 3) + $urandom_range(50) / 1000.0) * period_ns);
          rst_n = 1'b0;
          #(4.0 * period_ns);
          rst_n = 1'b1;
        end
      join
      if (aborted) begin
        fail($sformatf("APB transfer with a core reset %0d cycles in did not complete", k));
      end else if (!error && kind == 1 && data !== ID_VALUE) begin
        fail($sformatf("ID read with a core reset %0d cycles in returned %08h", k, data));
      end else if (!error && kind == 3 && data !== 32'd150) begin
        fail($sformatf("THRESH read with a core reset %0d cycles in returned %08h", k, data));
      end
      repeat (4) @(negedge pclk);
      apb_expect(ADDR_THRESH, THRESH_RESET, 32'hFFFF_FFFF,
                 $sformatf("THRESH after a core reset %0d.%0d cycles into a %s that ended with pslverr %0d", k,
                           step % 3, kind % 2 == 0 ? "write of 151" : "read", error));
    end

    // Put an APB reset in each pclk cycle of a threshold write
    start = pcycle;
    apb_write(ADDR_THRESH, 32'd150);
    apb_cycles = int'(pcycle - start) + 2;
    for (int k = 0; k <= apb_cycles; k++) begin
      apb_write(ADDR_THRESH, 32'd150);
      fork
        apb_transfer(1'b1, ADDR_THRESH, 32'd151, data, error, aborted);
        begin
          @(negedge pclk);
          repeat (k) @(posedge pclk);
          #(0.1 + $urandom_range(900) * pclk_period_ns / 1000.0);
          presetn = 1'b0;
          #(4.0 * pclk_period_ns);
          presetn = 1'b1;
        end
      join
      apb_read(ADDR_THRESH, data);
      if (data !== 32'd150 && data !== 32'd151) begin
        fail($sformatf("THRESH after an APB reset %0d cycles into a write: %08h", k, data));
      end
    end
    $display("  resets swept over %0d clk and %0d pclk cycles of a transfer", transfer_cycles, apb_cycles);

    // Assert each reset with its clock stopped
    wait_cycles(10);
    if (s_axis_ch_tready !== 1'b1) begin
      fail("s_axis_ch_tready low on an idle block");
    end
    clk_run = 1'b0;
    #(2.0);
    rst_n = 1'b0;
    #(0.2);
    if (s_axis_ch_tready !== 1'b0) begin
      fail("s_axis_ch_tready stayed high in core reset with clk stopped");
    end
    #(2.0);
    clk_run = 1'b1;
    repeat (6) @(posedge clk);
    away_from_clk();
    rst_n = 1'b1;
    check_recovery(THRESH_RESET, "after a core reset with clk stopped");

    group_ready_pct = 0;
    queue_set(new_clustered(3, THRESH_RESET, "set cut with clk stopped"));
    while (!m_axis_grp_tvalid) begin
      @(negedge clk);
    end
    clk_run = 1'b0;
    #(2.0);
    rst_n = 1'b0;
    #(0.2);
    if (m_axis_grp_tvalid !== 1'b0) begin
      fail("m_axis_grp_tvalid stayed high in core reset with clk stopped");
    end
    #(2.0);
    clk_run = 1'b1;
    repeat (6) @(posedge clk);
    away_from_clk();
    rst_n = 1'b1;
    group_ready_pct = 100;
    check_recovery(THRESH_RESET, "after a core reset during output with clk stopped");

    fork
      apb_transfer(1'b0, ADDR_ID, '0, data, error, aborted);
      begin
        @(negedge pclk);
        while (!apb_pready) begin
          @(negedge pclk);
        end
        pclk_run = 1'b0;
        #(1.0);
        presetn = 1'b0;
        #(0.2);
        if (apb_pready !== 1'b0) begin
          fail("apb_pready stayed high in APB reset with pclk stopped");
        end
        #(3.0);
        pclk_run = 1'b1;
        repeat (5) @(posedge pclk);
        away_from_pclk();
        presetn = 1'b1;
      end
    join
    check_recovery(THRESH_RESET, "after an APB reset with pclk stopped");

    // Put a minimum core reset in each cycle of a two-user set, from its first beat to its last group word
    // The pair never conflicts, and both slots are first filled with it, so row 0 of slot 0 must stay 0 whatever a
    // reset cuts short. Work left over from before the reset would show there as a conflict.
    for (int k = 0; k < 3; k++) begin
      probe = new_orthogonal_pair("orthogonal pair");
      queue_set(probe);
      wait_idle(20000, "orthogonal pair");
    end
    sweep_cycles = int'(probe.done_cycle - probe.first_cycle);
    $display("  sweeping a core reset over %0d cycles of an orthogonal pair", sweep_cycles);
    quiet_sets = 1'b1;
    for (int k = 0; k <= sweep_cycles && errors == 0; k++) begin
      probe = new_orthogonal_pair($sformatf("orthogonal pair, core reset after %0d cycles", k));
      queue_set(probe);
      while (probe.first_cycle < 0) begin
        @(negedge clk);
      end
      wait_cycles(k);
      #(0.25 * period_ns);
      rst_n = 1'b0;
      #(4.0 * period_ns);
      rst_n = 1'b1;
      wait_cycles(60);
      apb_expect(ADDR_CONF_LO, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("conflict row 0 of slot 0 after a core reset %0d cycles into an orthogonal pair", k));
    end
    quiet_sets = 1'b0;
    check_recovery(THRESH_RESET, "after the reset sweep");
  endtask

  // Directed cases checked against words the Python model wrote
  logic [31:0] case_words[CASE_WORDS];

  task automatic test_review();
    user_set review[$];
    int pointer;
    int sets;
    int value;
    bit [63:0] bits;
    logic [31:0] data;
    $readmemh("tests/cases/review.hex", case_words);
    pointer = 1;
    sets = int'(case_words[0]);
    for (int k = 0; k < sets; k++) begin
      user_set s;
      int users;
      int count;
      int pairs;
      users = int'(case_words[pointer]);
      s = new(users, $sformatf("review case %0d", k));
      s.threshold = int'(case_words[pointer+1]);
      count = int'(case_words[pointer+2]);
      pairs = int'(case_words[pointer+3]);
      if (64 * pass_count(users, LANES) != int'(case_words[pointer+4])) begin
        fail($sformatf("%s: bench pass table gives %0d cycles, Python model %0d", s.name,
                       64 * pass_count(users, LANES), case_words[pointer+4]));
      end
      pointer += 5;
      for (int u = 0; u < users; u++) begin
        s.metric[u] = int'(case_words[pointer+u]);
      end
      pointer += users;
      for (int u = 0; u < users; u++) begin
        for (int b = 0; b < 16; b++) begin
          s.set_beat(u, b, {case_words[pointer+1], case_words[pointer]});
          pointer += 2;
        end
      end
      s.compute();

      // Hold the bench's own model to the Python model
      if (s.words.size() != count) begin
        fail($sformatf("%s: bench model gives %0d words, Python model %0d", s.name, s.words.size(), count));
      end
      for (int w = 0; w < count; w++) begin
        if (w < s.words.size() && s.words[w] !== case_words[pointer+w]) begin
          fail($sformatf("%s: bench model word %0d %08h, Python model %08h", s.name, w, s.words[w],
                         case_words[pointer+w]));
        end
      end
      pointer += count;
      for (int u = 0; u < users; u++) begin
        if (s.row[u] !== {case_words[pointer+1], case_words[pointer]}) begin
          fail($sformatf("%s: bench model row %0d %016h, Python model %08h%08h", s.name, u, s.row[u],
                         case_words[pointer+1], case_words[pointer]));
        end
        pointer += 2;
      end
      for (int a = 0; a < users; a++) begin
        for (int b = a + 1; b < users; b++) begin
          if (s.value[a][b] != int'(case_words[pointer])) begin
            fail($sformatf("%s: bench model value (%0d, %0d) %0d, Python model %0d", s.name, a, b, s.value[a][b],
                           case_words[pointer]));
          end
          pointer++;
        end
      end
      review.push_back(s);
    end
    $display("  %0d review cases read, bench model agrees with the Python model", sets);

    // Run sets of 64, 1 and 1 users back to back at T = 0
    write_threshold(0);
    review[0].name = "review 64 users at T 0";
    review[1].name = "review 1 user at T 0";
    review[2].name = "review second 1 user at T 0";
    queue_set(review[0]);
    queue_set(review[1]);
    queue_set(review[2]);
    wait_idle(40000, "sets of 64, 1 and 1 users");
    check_latency(review[0]);

    // Run the pair (3, 40) orientation case at T = 1
    write_threshold(review[3].threshold);
    review[3].name = "review pair (3, 40) orientation";
    queue_set(review[3]);
    wait_idle(20000, "orientation case");
    check_latency(review[3]);
    read_pair(3, 40, value);
    if (value != review[3].value[3][40]) begin
      fail($sformatf("pair (3, 40) reads %0d, expected %0d", value, review[3].value[3][40]));
    end
    read_pair(40, 3, value);
    if (value != review[3].value[3][40]) begin
      fail($sformatf("pair (40, 3) reads %0d, expected %0d", value, review[3].value[3][40]));
    end
    read_conflict_row(64 + 3, bits);
    if (bits !== review[3].row[3] || !bits[40]) begin
      fail($sformatf("conflict row of user 3 reads %016h, expected %016h with bit 40", bits, review[3].row[3]));
    end
    read_conflict_row(64 + 40, bits);
    if (bits !== review[3].row[40] || !bits[3]) begin
      fail($sformatf("conflict row of user 40 reads %016h, expected %016h with bit 3", bits, review[3].row[40]));
    end

    // Run the mixed full-scale case
    write_threshold(review[4].threshold);
    review[4].name = "review mixed 64 users";
    queue_set(review[4]);
    wait_idle(20000, "mixed case");

    // Run the example frame of the interface specification
    write_threshold(review[5].threshold);
    review[5].name = "review example frame";
    queue_set(review[5]);
    wait_idle(20000, "example frame");

    // Write T, reset each domain alone, and group the next set with the value read back
    write_threshold(200);
    apb_reset(pclk_period_ns * 4.0);
    apb_read(ADDR_THRESH, data);
    if (data !== 32'd200) begin
      fail($sformatf("THRESH after an APB reset alone reads %08h, expected 200", data));
    end
    queue_set(new_clustered(16, int'(data), "set after an APB reset, T read back"));
    wait_idle(20000, "set after an APB reset");
    pulse_core_reset(period_ns * 4.0, 0);
    repeat (4) @(negedge pclk);
    apb_read(ADDR_THRESH, data);
    if (data !== THRESH_RESET) begin
      fail($sformatf("THRESH after a core reset alone reads %08h, expected %08h", data, THRESH_RESET));
    end
    queue_set(new_clustered(16, int'(data), "set after a core reset, T read back"));
    wait_idle(20000, "set after a core reset");
  endtask

  // Group limit

  // Release 1.0 latency of limit case 0 (64 users, T 255) at eight lanes, the first set after reset
  localparam int RELEASE_LATENCY = 17946;
  localparam int LIMIT_CASE_WORDS = 16384;

  logic [31:0] limit_case_words[LIMIT_CASE_WORDS];

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    bit error;
  } access_t;

  function automatic void add_access(ref access_t accesses[$], input bit write, input logic [11:0] addr,
                                     input logic [31:0] data, input bit error = 1'b0);
    access_t access;
    access.write = write;
    access.addr = addr;
    access.data = data;
    access.error = error;
    accesses.push_back(access);
  endfunction

  // Run a list of accesses, checking each response and each read's data
  task automatic run_accesses(input access_t accesses[$], input string what);
    logic [31:0] data;
    bit error;
    bit aborted;
    foreach (accesses[k]) begin
      apb_transfer(accesses[k].write, accesses[k].addr, accesses[k].data, data, error, aborted);
      if (aborted || error != accesses[k].error) begin
        fail($sformatf("%s, access %0d, %s of %03h: pslverr %0d, aborted %0d, expected pslverr %0d", what, k,
                       accesses[k].write ? "write" : "read", accesses[k].addr, error, aborted, accesses[k].error));
      end else if (!accesses[k].write && !error && data !== accesses[k].data) begin
        fail($sformatf("%s, access %0d, read of %03h: %08h, expected %08h", what, k, accesses[k].addr, data,
                       accesses[k].data));
      end
    end
  endtask

  // Write GROUP_LIMIT, and THRESH unless it is negative, and read them back
  task automatic configure(input int threshold, input int limit);
    access_t accesses[$];
    if (threshold >= 0) begin
      add_access(accesses, 1'b1, ADDR_THRESH, 32'(threshold));
      add_access(accesses, 1'b0, ADDR_THRESH, 32'(threshold));
    end
    add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, 32'(limit));
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'(limit));
    run_accesses(accesses, $sformatf("T %0d, L %0d written and read back", threshold, limit));
  endtask

  task automatic expect_limit(input int limit, input string what);
    access_t accesses[$];
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'(limit));
    run_accesses(accesses, what);
  endtask

  // Full-range random vectors, which rarely conflict at a high threshold
  function automatic user_set new_sparse(int users, int threshold, int limit, string name);
    user_set s;
    s = new(users, name);
    for (int u = 0; u < users; u++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        s.sample_i[u][a] = int'($urandom_range(254)) - 127;
        s.sample_q[u][a] = int'($urandom_range(254)) - 127;
      end
      s.metric[u] = $urandom_range(65535);
    end
    s.threshold = threshold;
    s.limit = limit;
    return s;
  endfunction

  // Read the Python model's limit cases and hold the bench model to them
  function automatic void read_limit_cases(ref user_set cases[$]);
    int pointer;
    int count;
    $readmemh("tests/cases/limit.hex", limit_case_words);
    pointer = 1;
    for (int k = 0; k < int'(limit_case_words[0]); k++) begin
      user_set s;
      int users;
      users = int'(limit_case_words[pointer]);
      s = new(users, $sformatf("limit case %0d", k));
      s.threshold = int'(limit_case_words[pointer+1]);
      s.limit = int'(limit_case_words[pointer+2]);
      count = int'(limit_case_words[pointer+3]);
      pointer += 4;
      for (int u = 0; u < users; u++) begin
        s.metric[u] = int'(limit_case_words[pointer+u]);
      end
      pointer += users;
      for (int u = 0; u < users; u++) begin
        for (int b = 0; b < 16; b++) begin
          s.set_beat(u, b, {limit_case_words[pointer+1], limit_case_words[pointer]});
          pointer += 2;
        end
      end
      s.compute();
      if (s.words.size() != count) begin
        fail($sformatf("%s: bench model gives %0d words, Python model %0d", s.name, s.words.size(), count));
      end
      for (int w = 0; w < count && w < s.words.size(); w++) begin
        if (s.words[w] !== limit_case_words[pointer+w]) begin
          fail($sformatf("%s: bench model word %0d %08h, Python model %08h", s.name, w, s.words[w],
                         limit_case_words[pointer+w]));
        end
      end
      pointer += count;
      s.name = $sformatf("limit case %0d, %0d users, T %0d, L %0d", k, users, s.threshold, s.limit);
      cases.push_back(s);
    end
    $display("  %0d limit cases read, bench model agrees with the Python model", cases.size());
  endfunction

  // Python cases, the release 1.0 latency at the reset limit, and random sets at L 0, 1, 7 and 15
  task automatic test_limit();
    user_set cases[$];
    access_t accesses[$];
    int limits[5];
    int threshold;
    longint latency;

    read_limit_cases(cases);

    // Run case 0 at the reset limit first, on the block as reset left it
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'd15);
    add_access(accesses, 1'b1, ADDR_THRESH, 32'(cases[0].threshold));
    run_accesses(accesses, "GROUP_LIMIT reset value");
    queue_set(cases[0]);
    wait_idle(20000, cases[0].name);
    check_latency(cases[0]);
    latency = cases[0].done_cycle - cases[0].first_cycle;
    if (LANES == 8 && latency != RELEASE_LATENCY) begin
      fail($sformatf("%s: latency %0d cycles at the reset limit, release 1.0 took %0d", cases[0].name, latency,
                     RELEASE_LATENCY));
    end

    // Run the other cases, each at its own threshold and limit
    for (int k = 1; k < cases.size(); k++) begin
      configure(cases[k].threshold, cases[k].limit);
      queue_set(cases[k]);
      wait_idle(20000, cases[k].name);
    end

    // Draw sets at a high threshold, where groups fill, and at an ordinary one, then one user at L 0
    limits = '{0, 1, 7, 15, 0};
    foreach (limits[k]) begin
      for (int pass = 0; pass < ((k < 4) ? 2 : 1); pass++) begin
        user_set s;
        threshold = (pass == 0) ? int'($urandom_range(255, 200)) : int'($urandom_range(64, 8));
        configure(threshold, limits[k]);
        if (k == 4) begin
          s = new_sparse(1, threshold, 0, "one user at L 0");
        end else if (pass == 0) begin
          s = new_sparse(int'($urandom_range(48, 17)), threshold, limits[k], $sformatf("sparse at L %0d", limits[k]));
        end else begin
          s = new_clustered(int'($urandom_range(40, 12)), threshold, $sformatf("clustered at L %0d", limits[k]));
          s.limit = limits[k];
        end
        queue_set(s);
        if (k < 4) begin
          s = new_clustered(int'($urandom_range(12, 1)), threshold, $sformatf("small set at L %0d", limits[k]));
          s.limit = limits[k];
          queue_set(s);
        end
        wait_idle(40000, $sformatf("random sets at L %0d", limits[k]));
      end
    end
    accesses.delete();
    add_access(accesses, 1'b0, ADDR_SET_COUNT, 32'(sets_completed));
    run_accesses(accesses, "SET_COUNT after the limit sets");
  endtask

  // Pulse a minimum-length reset from a process of its own, a number of clock edges after the next falling pclk edge
  // This stands in for a fork beside an APB transfer, which the C++ build of a large process can fail on. A core
  // reset counts clk edges, and an APB reset counts pclk edges unless told to count clk edges.
  event reset_pulse_start;
  bit reset_pulse_core = 1'b0;
  bit reset_pulse_on_clk = 1'b0;
  bit reset_pulse_busy = 1'b0;
  int reset_pulse_edges = 0;
  real reset_pulse_delay_ns = 0.0;

  always @(reset_pulse_start) begin : reset_pulser
    @(negedge pclk);
    if (reset_pulse_core || reset_pulse_on_clk) begin
      repeat (reset_pulse_edges) @(posedge clk);
    end else begin
      repeat (reset_pulse_edges) @(posedge pclk);
    end
    #(reset_pulse_delay_ns);
    if (reset_pulse_core) begin
      rst_n = 1'b0;
      #(4.0 * period_ns);
      rst_n = 1'b1;
    end else begin
      presetn = 1'b0;
      #(4.0 * pclk_period_ns);
      presetn = 1'b1;
    end
    reset_pulse_busy = 1'b0;
  end

  task automatic start_reset_pulse(input bit core, input int edges, input real delay_ns, input bit on_clk = 1'b0);
    reset_pulse_core = core;
    reset_pulse_on_clk = on_clk;
    reset_pulse_edges = edges;
    reset_pulse_delay_ns = delay_ns;
    reset_pulse_busy = 1'b1;
    -> reset_pulse_start;
  endtask

  // Register access, decode and both resets
  task automatic test_limit_regs();
    access_t accesses[$];
    logic [31:0] data;
    bit error;
    bit aborted;
    int apb_cycles;
    int transfer_cycles;
    longint start;
    logic [11:0] aliases[4];

    // Write the field alone; bits 31 to 4 are ignored and read 0
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'd15);
    add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, 32'hFFFF_FFFF);
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'hF);
    add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, 32'h0);
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'h0);
    add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, 32'h5A5A_5A53);
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'h3);
    add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, 32'hFFFF_FFF0);
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'h0);
    add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, 32'h0000_001C);
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'hC);
    for (int value = 0; value < 16; value++) begin
      add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, {28'($urandom()), 4'(value)});
      add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'(value));
    end

    // Keep the neighbours apart: writes to THRESH, SET_COUNT, CORR_ADDR and CTRL leave L, and a write to L leaves them
    add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, 32'd9);
    add_access(accesses, 1'b1, ADDR_THRESH, 32'h3);
    add_access(accesses, 1'b1, ADDR_SET_COUNT, 32'hE);
    add_access(accesses, 1'b1, ADDR_CORR_ADDR, 32'h6);
    add_access(accesses, 1'b1, ADDR_CTRL, 32'h0);
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'd9);
    add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, 32'hA);
    add_access(accesses, 1'b0, ADDR_THRESH, 32'h3);
    add_access(accesses, 1'b0, ADDR_CORR_ADDR, 32'h6);
    add_access(accesses, 1'b0, ADDR_CTRL, 32'h0);
    add_access(accesses, 1'b0, ADDR_SET_COUNT, 32'h0);
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'hA);

    // Answer pslverr at addresses one upper bit away from 0x01C, and change nothing
    aliases = '{12'h41C, 12'h81C, 12'h11C, 12'h05C};
    foreach (aliases[k]) begin
      add_access(accesses, 1'b0, aliases[k], 32'h0, 1'b1);
      add_access(accesses, 1'b1, aliases[k], 32'h5, 1'b1);
    end
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'hA);
    run_accesses(accesses, "GROUP_LIMIT access");

    // Group a set at the value read back
    configure(250, 2);
    queue_set(new_sparse(30, 250, 2, "set at L 2"));
    wait_idle(20000, "set at L 2");

    // Reset the APB side alone: L survives, also for the first transfer after the reset
    configure(-1, 5);
    apb_reset(pclk_period_ns * 4.0);
    apb_transfer(1'b0, ADDR_GROUP_LIMIT, '0, data, error, aborted);
    if (error || aborted || data !== 32'd5) begin
      fail($sformatf("GROUP_LIMIT read in the first cycle after APB reset: %08h, pslverr %0d", data, error));
    end
    queue_set(new_sparse(24, 250, 5, "set at L 5 after an APB reset"));
    wait_idle(20000, "set after an APB reset");

    // Put an APB reset in each pclk cycle of a GROUP_LIMIT write; either value may stand
    apb_cycles = 12;
    for (int k = 0; k <= apb_cycles; k++) begin
      configure(-1, 5);
      start_reset_pulse(1'b0, k, 0.1 + $urandom_range(900) * pclk_period_ns / 1000.0);
      apb_transfer(1'b1, ADDR_GROUP_LIMIT, 32'd6, data, error, aborted);
      wait (!reset_pulse_busy);
      apb_transfer(1'b0, ADDR_GROUP_LIMIT, '0, data, error, aborted);
      if (error || aborted || (data !== 32'd5 && data !== 32'd6)) begin
        fail($sformatf("GROUP_LIMIT after an APB reset %0d cycles into a write: %08h, pslverr %0d", k, data, error));
      end
    end

    // Reset the core alone: L returns to 15 with THRESH, and a set is grouped at 15
    configure(-1, 4);
    pulse_core_reset(period_ns * 4.0, 0);
    repeat (4) @(negedge pclk);
    accesses.delete();
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'd15);
    add_access(accesses, 1'b0, ADDR_THRESH, THRESH_RESET);
    add_access(accesses, 1'b1, ADDR_THRESH, 32'd250);
    run_accesses(accesses, "GROUP_LIMIT after a core reset alone");
    queue_set(new_sparse(24, 250, 15, "set at L 15 after a core reset"));
    wait_idle(20000, "set after a core reset");

    // Access L while the core is held in reset: pslverr, and the write is lost
    configure(-1, 7);
    away_from_clk();
    rst_n = 1'b0;
    accesses.delete();
    add_access(accesses, 1'b1, ADDR_GROUP_LIMIT, 32'd3, 1'b1);
    add_access(accesses, 1'b0, ADDR_GROUP_LIMIT, 32'd0, 1'b1);
    run_accesses(accesses, "GROUP_LIMIT during a core reset");
    away_from_clk();
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);
    expect_limit(15, "GROUP_LIMIT after access in a core reset");

    // Reset both domains together
    configure(-1, 6);
    start_reset_pulse(1'b0, 0, 0.1 + $urandom_range(900) * pclk_period_ns / 1000.0);
    pulse_core_reset(period_ns * 4.0, 0);
    wait (!reset_pulse_busy);
    repeat (4) @(negedge pclk);
    expect_limit(15, "GROUP_LIMIT after both resets");

    // Put a core reset in each clk cycle of a GROUP_LIMIT write; the reset value must stand
    start = cycle;
    configure(-1, 8);
    transfer_cycles = int'(cycle - start) / 2 + 2;
    for (int step = 0; step <= transfer_cycles; step++) begin
      configure(-1, 8);
      start_reset_pulse(1'b1, step, (0.05 + 0.4 * (step % 3) + $urandom_range(50) / 1000.0) * period_ns);
      apb_transfer(1'b1, ADDR_GROUP_LIMIT, 32'd9, data, error, aborted);
      wait (!reset_pulse_busy);
      if (aborted) begin
        fail($sformatf("GROUP_LIMIT write with a core reset %0d cycles in did not complete", step));
      end
      repeat (4) @(negedge pclk);
      expect_limit(15, $sformatf("GROUP_LIMIT after a core reset %0d cycles into a write", step));
    end
    $display("  core resets swept over %0d clk cycles of a GROUP_LIMIT write", transfer_cycles);

    // Group a set at the reset limit
    configure(250, 15);
    queue_set(new_sparse(40, 250, 15, "set at L 15 after the reset sweep"));
    wait_idle(20000, "set after the reset sweep");
  endtask

  // Offsets count clk cycles from a set's first beat to the pclk edge ahead of an APB transfer's setup phase
  int first_beat_lead = -1;

  // Queue sets on the first rising clk edge a given number of cycles after a falling pclk edge
  // The channel stream is driven on the falling clk edge, so the sets are queued just after a rising one.
  task automatic queue_after_pclk(input user_set s, input user_set next, input int delay);
    @(negedge pclk);
    repeat (delay + 1) @(posedge clk);
    #(0.2 * period_ns);
    queue_set(s);
    if (next != null) begin
      queue_set(next);
    end
  endtask

  // Run one transfer at a given offset into a set on an idle block
  // Such a set runs in the same cycles every time, so an offset places the transfer at the same point of its
  // processing. The offset reached is returned, and can be a cycle off the aim as the two clocks drift.
  task automatic transfer_at(input user_set s, input user_set next, input int target, input bit write,
                             input logic [31:0] wdata, output logic [31:0] rdata, output int reached);
    int edges;
    bit error;
    bit aborted;
    edges = (target + first_beat_lead + 1 + 8) / 9;
    queue_after_pclk(s, next, 9 * edges - 1 - first_beat_lead - target);
    repeat (edges) @(negedge pclk);
    reached = (s.first_cycle < 0) ? -1 : int'(cycle - s.first_cycle);
    apb_transfer(write, write ? ADDR_GROUP_LIMIT : ADDR_STATUS, wdata, rdata, error, aborted);
    if (error || aborted || reached < 0) begin
      fail($sformatf("%s, transfer at offset %0d: pslverr %0d, aborted %0d", s.name, reached, error, aborted));
    end
  endtask

  // Find a set's grouping start from STATUS, then sweep a GROUP_LIMIT write across it
  task automatic test_limit_timing();
    user_set first;
    user_set second;
    logic [31:0] data;
    int reached;
    int correlating_at;
    int grouping_at;
    int low;
    int high;
    int last_new;
    int first_old;
    int offsets[$];
    longint queued;

    first = new_sparse(20, 255, 15, "timed set");
    second = new_sparse(18, 255, 1, "set after the timed set");
    configure(255, 15);

    // Measure the lead from queueing a set to its first beat, then poll STATUS through it
    queue_after_pclk(first, null, 0);
    queued = cycle;
    while (first.first_cycle < 0) begin
      @(negedge clk);
    end
    first_beat_lead = int'(first.first_cycle - queued);
    $display("  first beat %0d cycles after queueing", first_beat_lead);
    low = -1;
    high = -1;
    correlating_at = -1;
    while (high < 0 && first.done_cycle < 0) begin
      @(negedge pclk);
      reached = int'(cycle - first.first_cycle);
      apb_read(ADDR_STATUS, data);
      if (data[1] && correlating_at < 0) begin
        correlating_at = reached;
      end
      if (data[1]) begin
        low = reached;
      end else if (correlating_at >= 0) begin
        high = reached;
      end
    end
    wait_idle(20000, "timed set, polled");
    if (low < 0 || high < 0) begin
      fail($sformatf("STATUS never showed the timed set correlating and then not (%0d, %0d)", low, high));
      return;
    end
    $display("  STATUS polling: correlating from offset %0d, last seen at %0d, not at %0d", correlating_at, low,
             high);

    // Narrow the fall to one cycle with one STATUS read in each run of the set
    // A set of one user after each run keeps the timed set in the same slot.
    for (int step = 0; step < 14 && high - low > 1; step++) begin
      queue_set(new_sparse(1, 255, 15, "slot filler"));
      wait_idle(20000, "slot filler");
      transfer_at(first, null, (low + high) / 2, 1'b0, '0, data, reached);
      wait_idle(20000, "timed set, one STATUS read");
      if (reached > low && reached < high) begin
        if (data[1]) begin
          low = reached;
        end else begin
          high = reached;
        end
      end else begin
        $display("  STATUS read aimed at offset %0d reached %0d", (low + high) / 2, reached);
      end
    end
    grouping_at = high;
    $display("  STATUS shows the timed set grouping from a read at offset %0d (correlating at %0d)", high, low);
    if (high - low > 1) begin
      fail($sformatf("grouping start found only between offsets %0d and %0d", low, high));
    end

    // Sweep a write of L 1 across the grouping start, with L 15 written before each run
    // The set after the timed one must always take L 1.
    for (int k = -12; k <= 32; k += 2) begin
      offsets.push_back(grouping_at + k);
    end
    offsets.push_back(grouping_at - 300);
    offsets.push_back(grouping_at + 60);
    last_new = -1000000;
    first_old = 1000000;
    quiet_sets = 1'b1;
    foreach (offsets[k]) begin
      configure(-1, 15);
      first.name = $sformatf("timed set, L 1 written at offset %0d", offsets[k]);
      first.allow_limit(1);
      second.name = $sformatf("set after the timed set, L 1 written at offset %0d", offsets[k]);
      transfer_at(first, second, offsets[k], 1'b1, 32'd1, data, reached);
      wait_idle(20000, first.name);
      if (first.matched_limit == 1 && reached > last_new) begin
        last_new = reached;
      end
      if (first.matched_limit == 15 && reached < first_old) begin
        first_old = reached;
      end
      if (reached < grouping_at - 2 && first.matched_limit != 1) begin
        fail($sformatf("L 1 written at offset %0d, before grouping started at %0d, did not reach the set (L %0d)",
                       reached, grouping_at, first.matched_limit));
      end
      if (reached > grouping_at + 2 && first.matched_limit != 15) begin
        fail($sformatf("L 1 written at offset %0d, after grouping started at %0d, reached the set in progress",
                       reached, grouping_at));
      end
    end
    quiet_sets = 1'b0;
    first.alternative.delete();
    $display("  %0d runs: L 1 applied up to offset %0d and L 15 held from offset %0d, grouping from %0d",
             offsets.size(), last_new, first_old, grouping_at);
    if (last_new > first_old) begin
      fail($sformatf("the set took L 1 at offset %0d but L 15 at the earlier offset %0d", last_new, first_old));
    end
  endtask

  // APB reset during a CORR_DATA read that waits for the correlation memory
  // Sets of 1 to 12 users streamed back to back keep the normalizer writing the memory in most cycles, and its
  // writes go ahead of the read. The reset is swept over clk cycles 25 to 60 of the read, three times with sets
  // of other sizes, and the ID read after it must complete normally. A failed read is followed by one more APB
  // reset to recover the port, and the sweep stops at the third.
  task automatic test_reset_wait();
    logic [31:0] data;
    bit error;
    bit aborted;
    bit met;
    int smallest[3];
    int largest[3];
    int trials;
    int waiting;
    int failed;
    smallest = '{1, 1, 8};
    largest = '{12, 4, 12};
    channel_gap_pct = 0;
    group_ready_pct = 100;
    apb_write(ADDR_CORR_ADDR, 32'h0000_0102);
    quiet_sets = 1'b1;
    failed = 0;
    for (int pass = 0; pass < 3 && failed < 3; pass++) begin
      trials = 0;
      waiting = 0;
      for (int offset = 25; offset <= 60 && failed < 3; offset++) begin
        // Keep about two sets queued on the channel stream
        while (channel_queue.size() < 16 * 2 * largest[pass]) begin
          queue_set(new_clustered(int'($urandom_range(largest[pass], smallest[pass])), THRESH_RESET,
                                  $sformatf("set of %0d to %0d users under CORR_DATA reads", smallest[pass],
                                            largest[pass])));
        end

        // Start the read and the reset from the same falling pclk edge
        @(posedge pclk);
        start_reset_pulse(1'b0, offset, (0.1 + $urandom_range(800) / 1000.0) * period_ns, 1'b1);
        apb_transfer(1'b0, ADDR_CORR_DATA, '0, data, error, aborted);
        met = aborted;
        if (!met && (error || data[31:16] !== '0)) begin
          fail($sformatf("CORR_DATA read ahead of an APB reset at cycle %0d: %08h, pslverr %0d", offset, data, error));
        end
        wait (!reset_pulse_busy);
        trials++;
        if (met) begin
          waiting++;
        end

        // Read ID from the first cycle after the reset
        apb_transfer(1'b0, ADDR_ID, '0, data, error, aborted);
        if (aborted || error || data !== ID_VALUE) begin
          failed++;
          fail($sformatf("ID read after an APB reset at cycle %0d of a CORR_DATA read (%0s): %08h, pslverr %0d",
                         offset, met ? "still waiting" : "already done", data, error));
          apb_reset(pclk_period_ns * 4.0);
        end
      end
      $display("  sets of %0d to %0d users: %0d APB resets, %0d met the read waiting, %0d ID reads failed so far",
               smallest[pass], largest[pass], trials, waiting, failed);
      if (waiting < trials / 2) begin
        fail($sformatf("only %0d of %0d APB resets met a CORR_DATA read that was still waiting", waiting, trials));
      end
    end
    quiet_sets = 1'b0;
    wait_idle(40000, "sets under CORR_DATA reads");
    apb_expect(ADDR_SET_COUNT, 32'(sets_since_reset), 32'h0000_FFFF, "SET_COUNT after the CORR_DATA reads");
  endtask

  // STATUS in every clk cycle across the start and the end of a correlation

  // Read STATUS with the setup phase on the falling pclk edge at which pcycle reaches a given count
  // The read is started from the rising edge ahead of that one, so that it never starts right behind the last one.
  // The offset returned counts clk cycles from the set's first beat to the setup phase.
  task automatic status_read_on(input longint count, input user_set s, output int reached, output logic [31:0] data);
    bit error;
    bit aborted;
    reached = -1;
    data = '0;
    if ($realtime != apb_end_time) begin
      @(negedge pclk);
    end
    if (pcycle >= count) begin
      fail($sformatf("STATUS read for pclk edge %0d started at edge %0d", count, pcycle));
      return;
    end
    while (pcycle < count - 1) begin
      @(negedge pclk);
    end
    reached = int'(cycle - s.first_cycle) + 9;
    @(posedge pclk);
    apb_transfer(1'b0, ADDR_STATUS, '0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("STATUS read at offset %0d: pslverr %0d, aborted %0d", reached, error, aborted));
    end
  endtask

  // Judge the reads of one window in the order of their offsets
  // Across the start, bits 3 to 0 are never all 0 and bit 1 stays set once it has risen. Across the end, bit 1 or
  // bit 2 is set in every read and bit 3 is set in every read without bit 1. Each window must see bit 1 change.
  function automatic void judge_status(ref logic [31:0] seen[int], input int first, input int last, input bit at_end);
    bit risen;
    bit fallen;
    int change;
    risen = 1'b0;
    fallen = 1'b0;
    change = -1;
    for (int offset = first; offset <= last; offset++) begin
      logic [31:0] data;
      string where;
      if (!seen.exists(offset)) begin
        fail($sformatf("no STATUS read at offset %0d", offset));
        continue;
      end
      data = seen[offset];
      where = $sformatf("STATUS read at offset %0d returned %08h", offset, data);
      if (!at_end) begin
        if (data[3:0] == 4'h0) begin
          fail({where, ": bits 3 to 0 all 0 between loading and correlating"});
        end
        if (risen && !data[1]) begin
          fail({where, ": bit 1 fell after the correlation started"});
        end
        if (data[1] && !risen) begin
          risen = 1'b1;
          change = offset;
        end
      end else begin
        if (!data[1] && !data[2]) begin
          fail({where, ": neither correlating nor grouping before the frame"});
        end
        if (!data[1] && !data[3]) begin
          fail({where, ": the correlation ended without bit 3"});
        end
        if (fallen && data[1]) begin
          fail({where, ": bit 1 rose again after the correlation ended"});
        end
        if (!data[1] && !fallen) begin
          fallen = 1'b1;
          change = offset;
        end
      end
    end
    if (change < 0 || change == first) begin
      fail($sformatf("STATUS[1] did not change between offsets %0d and %0d", first, last));
    end else if (at_end) begin
      $display("  STATUS[1] clear in reads from offset %0d: %08h, then %08h", change, seen[change-1], seen[change]);
    end else begin
      $display("  STATUS[1] set in reads from offset %0d: %08h, then %08h", change, seen[change-1], seen[change]);
    end
  endfunction

  task automatic test_status();
    user_set s;
    logic [31:0] data;
    logic [31:0] seen[int];
    longint queued;
    longint reference;
    longint latency;
    int lead;
    int load_end;
    int word_at;
    int length;
    int runs;
    int window;
    int start_first;
    int end_first;
    int end_last;
    int edges;
    int delay;
    int reached;
    int targets[5];

    s = new_clustered(20, THRESH_RESET, "20-user set under STATUS reads");
    pclk_lock = 1'b1;
    repeat (4) @(negedge pclk);
    $display("  pclk locked at %0.3f ns, nine clk periods", pclk_period_ns);

    // Time one STATUS read in pclk cycles, from its setup phase to the edge after pready
    @(negedge pclk);
    reference = pcycle;
    apb_read(ADDR_STATUS, data);
    length = int'(pcycle - reference) - 1;

    // Start each run from a core reset
    // STATUS[3] is then 0 when the set starts correlating, and only bit 1 can cover that cycle.
    pulse_core_reset(period_ns * 4.0, 0);
    repeat (8) @(negedge pclk);

    // Run the set once without reads: first beat, last beat and first group word
    @(negedge pclk);
    @(posedge clk);
    #(0.2 * period_ns);
    queue_set(s);
    queued = cycle;
    while (s.first_cycle < 0) begin
      @(negedge clk);
    end
    lead = int'(s.first_cycle - queued);
    // Sample at the rising edge, where the stream processes have settled
    while (channel_queue.size() > 0) begin
      @(posedge clk);
    end
    load_end = int'(cycle - s.first_cycle);
    while (!m_axis_grp_tvalid) begin
      @(posedge clk);
    end
    word_at = int'(cycle - s.first_cycle);
    wait_idle(20000, "20-user set, timed");
    latency = s.done_cycle - s.first_cycle;
    $display("  STATUS read of %0d pclk cycles; offsets from the first beat: last beat %0d, first group word %0d",
             length, load_end, word_at);

    // Put two reads across the start and three across the end in every run, each ending before the next starts
    // Moving the set one cycle against pclk from run to run then reads every cycle of both windows once. Only reads
    // that end before the last group word are judged at the end, since the core performs a read before it ends.
    runs = 9 * (length + 1);
    window = 2 * runs;
    start_first = load_end - runs;
    end_first = start_first + 9 * ((word_at - window - start_first + 8) / 9);
    end_last = end_first + 3 * runs - 1;
    if (end_last + 9 * length >= latency) begin
      end_last = int'(latency) - 9 * length - 1;
    end
    $display("  %0d runs, STATUS read at offsets %0d to %0d and %0d to %0d", runs, start_first,
             start_first + window - 1, end_first, end_last);
    quiet_sets = 1'b1;
    for (int r = 0; r < runs; r++) begin
      targets = '{start_first + r, start_first + r + runs, end_first + r, end_first + r + runs,
                  end_first + r + 2 * runs};
      edges = (targets[0] + lead + 1 + 8) / 9;
      delay = 9 * edges - 1 - lead - targets[0];
      pulse_core_reset(period_ns * 4.0, 0);
      repeat (8) @(negedge pclk);
      @(negedge pclk);
      reference = pcycle;
      repeat (delay + 1) @(posedge clk);
      #(0.2 * period_ns);
      queue_set(s);
      while (s.first_cycle < 0) begin
        @(negedge clk);
      end
      foreach (targets[k]) begin
        status_read_on(reference + edges + (targets[k] - targets[0]) / 9, s, reached, data);
        if (reached != targets[k]) begin
          fail($sformatf("STATUS read aimed at offset %0d reached %0d", targets[k], reached));
        end
        seen[reached] = data;
      end
      wait_idle(20000, "20-user set under STATUS reads");
      if (s.done_cycle - s.first_cycle != latency) begin
        fail($sformatf("run %0d: last group word at offset %0d, not %0d", r, s.done_cycle - s.first_cycle, latency));
      end
    end
    quiet_sets = 1'b0;

    judge_status(seen, start_first, start_first + window - 1, 1'b0);
    judge_status(seen, end_first, end_last, 1'b1);
    apb_expect(ADDR_SET_COUNT, 32'(sets_since_reset), 32'h0000_FFFF, "SET_COUNT after the STATUS runs");
  endtask

  // Run the larger tests in processes of their own
  // Each call of a task is inlined into the process that makes it, and the C++ compile time of one process grows
  // much faster than its size.
  bit run_limit = 1'b0;
  bit run_limit_regs = 1'b0;
  bit run_limit_timing = 1'b0;
  bit run_reset_wait = 1'b0;
  bit run_status = 1'b0;
  bit own_process_done = 1'b0;

  initial begin : limit_process
    wait (run_limit);
    test_limit();
    own_process_done = 1'b1;
  end

  initial begin : limit_regs_process
    wait (run_limit_regs);
    test_limit_regs();
    own_process_done = 1'b1;
  end

  initial begin : limit_timing_process
    wait (run_limit_timing);
    test_limit_timing();
    own_process_done = 1'b1;
  end

  initial begin : reset_wait_process
    wait (run_reset_wait);
    test_reset_wait();
    own_process_done = 1'b1;
  end

  initial begin : status_process
    wait (run_status);
    test_status();
    own_process_done = 1'b1;
  end

  // Run the selected test under a watchdog
  initial begin : main
    int seed;
    real limit_us;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("print_limit=%d", print_limit));
    case (test_name)
      "workload": limit_us = 400.0;
      "apb": limit_us = 1200.0;
      "resets": limit_us = 500.0;
      "limit": limit_us = 600.0;
      "limit_timing": limit_us = 500.0;
      "status": limit_us = 500.0;
      default: limit_us = 300.0;
    endcase
    $display("%s: clk %0.3f ns, pclk %0.1f ns", test_name, period_ns, pclk_period_ns);
    fork
      begin
        #(limit_us * 1000.0);
        $display("%s: watchdog expired at %0.1f us", test_name, limit_us);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    start_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "extremes": test_extremes();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "apb": test_apb();
      "resets": begin
        test_resets();
        run_reset_wait = 1'b1;
        wait (own_process_done);
      end
      "review": test_review();
      "limit": begin
        run_limit = 1'b1;
        wait (own_process_done);
      end
      "limit_regs": begin
        run_limit_regs = 1'b1;
        wait (own_process_done);
      end
      "limit_timing": begin
        run_limit_timing = 1'b1;
        wait (own_process_done);
      end
      "status": begin
        run_status = 1'b1;
        wait (own_process_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
