// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 9;
  parameter int CYCLES = 64;
  parameter int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string trace_file;
  int trace;

  ugs dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .s_axis_ch_tdata('0),
    .s_axis_ch_tuser('0),
    .s_axis_ch_tlast(1'b0),
    .s_axis_ch_tvalid(1'b0),
    .s_axis_ch_tready(),
    .m_axis_grp_tdata(),
    .m_axis_grp_tlast(),
    .m_axis_grp_tvalid(),
    .m_axis_grp_tready(1'b0)
  );

  // Pulse both clocks together, rising at 5 ns in a 10 ns cycle
  task automatic pulse();
    #5;
    clk = 1'b1;
    pclk = 1'b1;
    #5;
    clk = 1'b0;
    pclk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: FAIL, +pattern= and +trace= are required");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: FAIL, cannot write %s", trace_file);
      $finish;
    end

    // Clear the asynchronously reset flops, then hold both resets released
    repeat (RESET_CYCLES) pulse();
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (RESET_CYCLES) pulse();
    $display("scan_shift_tb: resets released, shifting %0d cycles on %0d chains", CYCLES, CHAINS);
    $fflush();

    // Shift, sampling every scan_out 1 ns ahead of the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(trace, "%b", scan_out);
      #1;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end
    $fclose(trace);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
