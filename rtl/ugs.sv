// User-grouping scheduler
module ugs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [63:0] s_axis_ch_tdata,
  input  logic [15:0] s_axis_ch_tuser,
  input  logic        s_axis_ch_tlast,
  input  logic        s_axis_ch_tvalid,
  output logic        s_axis_ch_tready,
  output logic [31:0] m_axis_grp_tdata,
  output logic        m_axis_grp_tlast,
  output logic        m_axis_grp_tvalid,
  input  logic        m_axis_grp_tready,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic            core_reset_n;
  logic            rst;
  logic            apb_reset_n;
  logic            apb_rst;
  logic            core_reset_pclk_n;
  logic            core_ready;
  logic            apb_reset_clk_n;
  logic            apb_ready;

  logic [1:0]      slot_free;
  logic            set_begin;
  logic            set_end;
  logic            set_drop;
  logic            set_slot;
  logic [6:0]      set_users;
  logic [1:0]      rows_pending;
  logic            user_done;
  logic [5:0]      user_index;
  logic [15:0]     user_metric;
  logic            short_error;
  logic            long_error;
  logic [3:0]      saturated_samples;
  logic            load_valid;
  logic [1:0]      load_macro;
  logic [7:0]      load_row;
  logic [127:0]    load_data;
  logic            load_ready;

  logic            rank_busy;
  logic            rank_slot;
  logic            rank_read_slot;
  logic [5:0]      rank_read_position;
  logic [5:0]      rank_read_user;

  logic            hold;
  logic [7:0]      threshold;
  logic [3:0]      group_limit;
  logic            corr_start;
  logic            corr_start_slot;
  logic [6:0]      corr_start_users;
  logic [7:0]      corr_start_threshold;
  logic            corr_busy;
  logic            corr_done;
  logic            loading;
  logic            waiting;
  logic            corr_active;
  logic            corr_complete;
  logic [6:0]      corr_users;

  logic            conf_valid;
  logic            conf_clear;
  logic [6:0]      conf_row;
  logic [63:0]     conf_bits;
  logic            conf_ready;
  logic [63:0]     conf_read_data;
  logic            group_read_valid;
  logic [6:0]      group_read_row;
  logic            group_read_ready;
  logic            register_read_valid;
  logic [6:0]      register_read_row;
  logic            register_read_ready;

  logic            corr_read_valid;
  logic [10:0]     corr_read_index;
  logic            corr_read_ready;
  logic            corr_read_done;
  logic [15:0]     corr_read_data;

  logic            group_start;
  logic            group_start_slot;
  logic [6:0]      group_start_users;
  logic            group_idle;
  logic            group_active;
  logic            group_slot;
  logic            result_valid;
  logic            result_taken;
  logic [6:0]      result_users;
  logic [6:0]      result_unplaced;
  logic [3:0]      result_groups;
  logic [7:0][4:0] result_members;
  logic [5:0]      entry_position;
  logic            entry_placed;
  logic [2:0]      entry_group;
  logic [5:0]      entry_user;
  logic [15:0]     set_count;
  logic            out_busy;

  logic            capture;
  logic            request;
  logic            acknowledge;
  logic [31:0]     response_data;
  logic            response_error;
  logic            access;
  logic [11:0]     access_address;
  logic [13:0]     access_write_data;
  logic            access_write;
  logic            access_done;
  logic [31:0]     access_read_data;
  logic            access_error;

  // Synchronize the resets
  ugs_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_n)
  );

  ugs_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_reset_n)
  );

  assign rst = !core_reset_n;
  assign apb_rst = !apb_reset_n;

  // Copy each domain's reset into the other
  // The copy's own synchronizer clears at once, so a pulse shorter than a period is still caught. Its output
  // changes at any time on assertion, so a two-flop synchronizer passes it on, and the other domain's logic
  // sees it change only at an edge of its own clock, on assertion as on release.
  ugs_reset_sync u_core_reset_pclk (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_pclk_n)
  );

  ugs_sync u_core_ready_sync (
    .clk      (pclk),
    .async_in (core_reset_pclk_n),
    .sync_out (core_ready)
  );

  ugs_reset_sync u_apb_reset_clk (
    .clk         (clk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_reset_clk_n)
  );

  ugs_sync u_apb_ready_sync (
    .clk      (clk),
    .async_in (apb_reset_clk_n),
    .sync_out (apb_ready)
  );

  // Load the channel stream
  ugs_loader u_loader (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .s_axis_ch_tdata   (s_axis_ch_tdata),
    .s_axis_ch_tuser   (s_axis_ch_tuser),
    .s_axis_ch_tlast   (s_axis_ch_tlast),
    .s_axis_ch_tvalid  (s_axis_ch_tvalid),
    .s_axis_ch_tready  (s_axis_ch_tready),
    .slot_free         (slot_free),
    .set_begin         (set_begin),
    .set_end           (set_end),
    .set_drop          (set_drop),
    .set_slot          (set_slot),
    .set_users         (set_users),
    .rows_pending      (rows_pending),
    .user_done         (user_done),
    .user_index        (user_index),
    .user_metric       (user_metric),
    .short_error       (short_error),
    .long_error        (long_error),
    .saturated_samples (saturated_samples),
    .load_valid        (load_valid),
    .load_macro        (load_macro),
    .load_row          (load_row),
    .load_data         (load_data),
    .load_ready        (load_ready)
  );

  // Rank users by metric
  ugs_rank u_rank (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .insert        (user_done),
    .insert_slot   (set_slot),
    .insert_user   (user_index),
    .insert_metric (user_metric),
    .busy          (rank_busy),
    .busy_slot     (rank_slot),
    .read_slot     (rank_read_slot),
    .read_position (rank_read_position),
    .read_user     (rank_read_user)
  );

  // Sequence the set slots
  ugs_seq u_seq (
    .clk                  (clk),
    .rst                  (rst),
    .hold                 (hold),
    .threshold            (threshold),
    .slot_free            (slot_free),
    .set_begin            (set_begin),
    .set_end              (set_end),
    .set_drop             (set_drop),
    .set_slot             (set_slot),
    .set_users            (set_users),
    .rows_pending         (rows_pending),
    .rank_busy            (rank_busy),
    .rank_slot            (rank_slot),
    .corr_start           (corr_start),
    .corr_start_slot      (corr_start_slot),
    .corr_start_users     (corr_start_users),
    .corr_start_threshold (corr_start_threshold),
    .corr_busy            (corr_busy),
    .corr_done            (corr_done),
    .group_start          (group_start),
    .group_start_slot     (group_start_slot),
    .group_start_users    (group_start_users),
    .group_idle           (group_idle),
    .group_release        (result_taken),
    .group_slot           (group_slot),
    .loading              (loading),
    .waiting              (waiting),
    .corr_active          (corr_active),
    .corr_complete        (corr_complete),
    .corr_users           (corr_users)
  );

  // Correlate the users of a set
  ugs_corr #(
    .LANES (LANES)
  ) u_corr (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (corr_start),
    .start_slot      (corr_start_slot),
    .start_users     (corr_start_users),
    .start_threshold (corr_start_threshold),
    .busy            (corr_busy),
    .done            (corr_done),
    .load_valid      (load_valid),
    .load_macro      (load_macro),
    .load_row        (load_row),
    .load_data       (load_data),
    .load_ready      (load_ready),
    .conf_valid      (conf_valid),
    .conf_clear      (conf_clear),
    .conf_row        (conf_row),
    .conf_bits       (conf_bits),
    .conf_ready      (conf_ready),
    .corr_read_valid (corr_read_valid),
    .corr_read_index (corr_read_index),
    .corr_read_ready (corr_read_ready),
    .corr_read_done  (corr_read_done),
    .corr_read_data  (corr_read_data)
  );

  // Hold the conflict rows
  ugs_conf_mem u_conf_mem (
    .clk                 (clk),
    .rst                 (rst),
    .update_valid        (conf_valid),
    .update_clear        (conf_clear),
    .update_row          (conf_row),
    .update_bits         (conf_bits),
    .update_ready        (conf_ready),
    .group_read_valid    (group_read_valid),
    .group_read_row      (group_read_row),
    .group_read_ready    (group_read_ready),
    .register_read_valid (register_read_valid),
    .register_read_row   (register_read_row),
    .register_read_ready (register_read_ready),
    .read_data           (conf_read_data)
  );

  // Place users into groups
  ugs_group u_group (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (group_start),
    .start_slot      (group_start_slot),
    .start_users     (group_start_users),
    .start_limit     (group_limit),
    .idle            (group_idle),
    .active          (group_active),
    .active_slot     (group_slot),
    .rank_slot       (rank_read_slot),
    .rank_position   (rank_read_position),
    .rank_user       (rank_read_user),
    .conf_read_valid (group_read_valid),
    .conf_read_row   (group_read_row),
    .conf_read_ready (group_read_ready),
    .conf_read_data  (conf_read_data),
    .result_valid    (result_valid),
    .result_taken    (result_taken),
    .result_users    (result_users),
    .result_unplaced (result_unplaced),
    .result_groups   (result_groups),
    .result_members  (result_members),
    .entry_position  (entry_position),
    .entry_placed    (entry_placed),
    .entry_group     (entry_group),
    .entry_user      (entry_user)
  );

  // Send the group stream
  ugs_out u_out (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .result_valid      (result_valid),
    .result_taken      (result_taken),
    .result_users      (result_users),
    .result_unplaced   (result_unplaced),
    .result_groups     (result_groups),
    .result_members    (result_members),
    .entry_position    (entry_position),
    .entry_placed      (entry_placed),
    .entry_group       (entry_group),
    .entry_user        (entry_user),
    .m_axis_grp_tdata  (m_axis_grp_tdata),
    .m_axis_grp_tlast  (m_axis_grp_tlast),
    .m_axis_grp_tvalid (m_axis_grp_tvalid),
    .m_axis_grp_tready (m_axis_grp_tready),
    .set_count         (set_count),
    .busy              (out_busy)
  );

  // Serve the APB bus
  ugs_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .rst            (apb_rst),
    .core_ready     (core_ready),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .capture        (capture),
    .request        (request),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  ugs_cdc u_cdc (
    .pclk              (pclk),
    .capture           (capture),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata[13:0]),
    .apb_pwrite        (apb_pwrite),
    .request           (request),
    .acknowledge_sync  (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .clk               (clk),
    .rst               (rst),
    .apb_ready         (apb_ready),
    .core_ready        (core_ready),
    .access            (access),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_write      (access_write),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  ugs_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .access            (access),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_write      (access_write),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .hold              (hold),
    .threshold         (threshold),
    .group_limit       (group_limit),
    .loading           (loading),
    .correlating       (corr_active),
    .grouping          (waiting || group_active || result_valid || out_busy),
    .corr_complete     (corr_complete),
    .corr_users        (corr_users),
    .short_error       (short_error),
    .long_error        (long_error),
    .saturated_samples (saturated_samples),
    .set_count         (set_count),
    .corr_read_valid   (corr_read_valid),
    .corr_read_index   (corr_read_index),
    .corr_read_ready   (corr_read_ready),
    .corr_read_done    (corr_read_done),
    .corr_read_data    (corr_read_data),
    .conf_read_valid   (register_read_valid),
    .conf_read_row     (register_read_row),
    .conf_read_ready   (register_read_ready),
    .conf_read_data    (conf_read_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
