// UGS reset copy split check
`timescale 1ns / 1ps

module ugs_split_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam int PREADY_LIMIT = 2000;
  localparam int APB_TRIALS = 24;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_THRESH = 12'h008;
  localparam logic [11:0] ADDRESS_CORR_ADDR = 12'h020;
  localparam logic [11:0] ADDRESS_CORR_DATA = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h5547_5301;
  localparam logic [31:0] THRESH_RESET = 32'h0000_0020;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [63:0] s_axis_ch_tdata = '0;
  logic [15:0] s_axis_ch_tuser = '0;
  logic s_axis_ch_tlast = 1'b0;
  logic s_axis_ch_tvalid = 1'b0;
  wire s_axis_ch_tready;
  wire [31:0] m_axis_grp_tdata;
  wire m_axis_grp_tlast;
  wire m_axis_grp_tvalid;
  logic m_axis_grp_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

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

  // Clocks
  initial begin
    #(0.556);
    forever begin
      clk = 1'b1;
      #(0.555);
      clk = 1'b0;
      #(CLK_PERIOD - 0.555);
    end
  end

  initial begin
    #(3.217);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, text);
  endfunction

  // Stream sets of 1 to 12 users of random samples
  // Small sets keep the normalizer writing the correlation memory in most cycles, so that a CORR_DATA read waits
  // for it. A core reset cuts the set, and the stream restarts at a set boundary.
  bit stream_on = 1'b0;
  bit beat_pending = 1'b0;
  int beats_left = 0;

  always @(negedge clk) begin : channel_source
    if (!rst_n) begin
      s_axis_ch_tvalid = 1'b0;
      beat_pending = 1'b0;
      beats_left = 0;
    end else begin
      if (beat_pending) begin
        beats_left--;
        s_axis_ch_tvalid = 1'b0;
      end
      if (!s_axis_ch_tvalid && stream_on) begin
        if (beats_left == 0) begin
          beats_left = 16 * int'($urandom_range(12, 1));
        end
        s_axis_ch_tdata = {$urandom(), $urandom()};
        s_axis_ch_tuser = 16'($urandom());
        s_axis_ch_tlast = (beats_left == 1);
        s_axis_ch_tvalid = 1'b1;
      end
      beat_pending = s_axis_ch_tvalid && s_axis_ch_tready;
    end
  end

  // APB master
  bit apb_reset_seen = 1'b0;

  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
  end

  // Run one transfer; presetn abandons it, and a transfer without pready for PREADY_LIMIT cycles is given up
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted, output bit hung);
    int waited;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    hung = 1'b0;
    waited = 0;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    apb_reset_seen = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (1) begin
      if (!presetn || apb_reset_seen) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited >= PREADY_LIMIT) begin
        hung = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    if (!hung && !aborted) begin
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Run one transfer that must complete without an error, and return its read data
  task automatic apb_normal(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input string what, output logic [31:0] read_data, output bit done);
    bit error;
    bit aborted;
    bit hung;
    apb_transfer(write, address, write_data, read_data, error, aborted, hung);
    done = !hung && !aborted && !error;
    if (hung) begin
      fail($sformatf("%s: no apb_pready in %0d pclk cycles", what, PREADY_LIMIT));
    end else if (aborted || error) begin
      fail($sformatf("%s: pslverr %0d, aborted %0d", what, error, aborted));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    bit done;
    apb_normal(1'b0, address, '0, what, data, done);
    if (done && data !== want) begin
      fail($sformatf("%s: read %08h, expected %08h", what, data, want));
    end
  endtask

  // Recover from a hung port with both resets
  task automatic reset_both();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge pclk);
    #(1.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(4.0 * PCLK_PERIOD);
    presetn = 1'b1;
    #(2.7);
    rst_n = 1'b1;
    repeat (8) @(negedge pclk);
  endtask

  // Core reset while an ID read waits with its request up
  // rst_n falls 0.3 ns before a rising pclk edge, and the first pclk flop that reads the APB side's copy of the
  // core reset keeps its old value at that edge while every other flop sees the copy asserted.
  task automatic case_core_reset(input int trial, input int length);
    logic [31:0] data;
    bit error;
    bit aborted;
    bit hung;
    bit setup_ok;
    int errors_before;
    string what;
    what = $sformatf("case a, trial %0d", trial);
    errors_before = errors;
    setup_ok = 1'b1;
    fork
      apb_transfer(1'b0, ADDRESS_ID, '0, data, error, aborted, hung);
      begin
        do begin
          @(negedge pclk);
        end while (dut.u_apb.request !== 1'b1);
        #(PCLK_PERIOD / 2.0 - 0.3);
        if (`CORE_COPY_READER !== 1'b1) begin
          fail($sformatf("%s: the copy's first reader is %b before the core reset, not 1", what, `CORE_COPY_READER));
          setup_ok = 1'b0;
        end
        force `CORE_COPY_READER = 1'b1;
        rst_n = 1'b0;
        #(0.1);
        if (`CORE_COPY !== 1'b0) begin
          fail($sformatf("%s: the APB side's copy of the core reset is %b, not asserted at once", what, `CORE_COPY));
          setup_ok = 1'b0;
        end
        @(posedge pclk);
        #(1.0);
        release `CORE_COPY_READER;
        #(length * CLK_PERIOD - 1.3);
        rst_n = 1'b1;
      end
    join
    $display("split: %s, rst_n low for %0d clk periods, the read in flight ended with pslverr %0d, data %08h",
             what, length, error, data);
    if (hung) begin
      fail($sformatf("%s: the ID read in flight got no apb_pready in %0d pclk cycles", what, PREADY_LIMIT));
    end else if (aborted) begin
      fail($sformatf("%s: the ID read in flight was aborted", what));
    end else if (!error && data !== ID_VALUE) begin
      fail($sformatf("%s: the ID read in flight returned %08h without pslverr", what, data));
    end

    // Check the port once the copy has been released
    repeat (8) @(negedge pclk);
    apb_expect(ADDRESS_ID, ID_VALUE, $sformatf("%s: ID read after rst_n was released", what));
    if (errors == errors_before) begin
      apb_expect(ADDRESS_THRESH, THRESH_RESET, $sformatf("%s: THRESH read after rst_n was released", what));
    end
    if (!setup_ok) begin
      fail($sformatf("%s: the copy's first reader did not miss the assertion edge", what));
    end
  endtask

  // APB reset while the core holds the acknowledge of an ID read
  // presetn falls 0.3 ns before a rising clk edge, and the first clk flop that reads the core's copy of the APB
  // reset keeps its old value at that edge. The CORR_DATA read after the reset waits for the correlation memory,
  // so a stale acknowledge would end it at once with the ID read's response.
  task automatic case_apb_reset(input int trial);
    logic [31:0] data;
    bit error;
    bit aborted;
    bit hung;
    bit setup_ok;
    bit done;
    string what;
    what = $sformatf("case b, trial %0d", trial);
    setup_ok = 1'b1;
    fork
      apb_transfer(1'b0, ADDRESS_ID, '0, data, error, aborted, hung);
      begin
        do begin
          @(negedge clk);
        end while (dut.u_cdc.acknowledge !== 1'b1);
        #(CLK_PERIOD - 0.555 - 0.3);
        if (`APB_COPY_READER !== 1'b1) begin
          fail($sformatf("%s: the copy's first reader is %b before the APB reset, not 1", what, `APB_COPY_READER));
          setup_ok = 1'b0;
        end
        force `APB_COPY_READER = 1'b1;
        presetn = 1'b0;
        #(0.1);
        if (`APB_COPY !== 1'b0) begin
          fail($sformatf("%s: the core's copy of the APB reset is %b, not asserted at once", what, `APB_COPY));
          setup_ok = 1'b0;
        end
        @(posedge clk);
        #(0.3);
        release `APB_COPY_READER;
        #(4.0 * PCLK_PERIOD - 0.6);
        presetn = 1'b1;
      end
    join
    if (!aborted) begin
      fail($sformatf("%s: the ID read in flight was not abandoned by presetn", what));
    end

    // Read a pair in the first cycle after the reset: a 16-bit value, never the ID read's response
    apb_normal(1'b0, ADDRESS_CORR_DATA, '0, $sformatf("%s: CORR_DATA read after presetn was released", what), data,
               done);
    $display("split: %s, CORR_DATA read after the APB reset returned %08h", what, data);
    if (done && data === ID_VALUE) begin
      fail($sformatf("%s: CORR_DATA read after the APB reset returned %08h, the response of the read before it",
                     what, data));
    end else if (done && data[31:16] !== '0) begin
      fail($sformatf("%s: CORR_DATA read after the APB reset returned %08h", what, data));
    end
    apb_expect(ADDRESS_ID, ID_VALUE, $sformatf("%s: ID read after the CORR_DATA read", what));
    if (!setup_ok) begin
      fail($sformatf("%s: the copy's first reader did not miss the assertion edge", what));
    end
  endtask

  initial begin : watchdog
    #(400_000.0);
    $display("split: watchdog expired at 400 us");
    $display("SPLIT FAIL: watchdog");
    $finish;
  end

  initial begin : main
    logic [31:0] data;
    bit done;
    int lengths[3];
    int case_errors;
    int trial_errors;
    lengths = '{4, 8, 20};

    // Reset both domains and start the channel stream
    #(2.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(60.0);
    presetn = 1'b1;
    #(3.3);
    rst_n = 1'b1;
    repeat (8) @(negedge pclk);
    stream_on = 1'b1;
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after start-up");

    // Run the core reset case, recovering the port after a trial that failed
    case_errors = errors;
    foreach (lengths[k]) begin
      trial_errors = errors;
      case_core_reset(k, lengths[k]);
      if (errors > trial_errors) begin
        reset_both();
      end
    end
    if (errors > case_errors) begin
      $display("CASE a FAIL: %0d mismatches", errors - case_errors);
    end else begin
      $display("CASE a PASS: %0d core resets with the copy's first pclk reader one edge late", $size(lengths));
    end

    // Run the APB reset case with the stream filling the correlation memory
    case_errors = errors;
    apb_normal(1'b1, ADDRESS_CORR_ADDR, 32'h0000_0102, "CORR_ADDR write", data, done);
    repeat (200) @(negedge pclk);
    for (int trial = 0; trial < APB_TRIALS; trial++) begin
      case_apb_reset(trial);
      repeat (int'($urandom_range(40, 4))) @(negedge pclk);
    end
    if (errors > case_errors) begin
      $display("CASE b FAIL: %0d mismatches", errors - case_errors);
    end else begin
      $display("CASE b PASS: %0d APB resets with the copy's first clk reader one edge late", APB_TRIALS);
    end

    if (errors == 0) begin
      $display("SPLIT PASS");
    end else begin
      $display("SPLIT FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
