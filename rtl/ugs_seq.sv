// Set sequencer
module ugs_seq (
  input  logic       clk,
  input  logic       rst,

  input  logic       hold,
  input  logic [7:0] threshold,

  output logic [1:0] slot_free,
  input  logic       set_begin,
  input  logic       set_end,
  input  logic       set_drop,
  input  logic       set_slot,
  input  logic [6:0] set_users,
  input  logic [1:0] rows_pending,
  input  logic       rank_busy,
  input  logic       rank_slot,

  output logic       corr_start,
  output logic       corr_start_slot,
  output logic [6:0] corr_start_users,
  output logic [7:0] corr_start_threshold,
  input  logic       corr_busy,
  input  logic       corr_done,

  output logic       group_start,
  output logic       group_start_slot,
  output logic [6:0] group_start_users,
  input  logic       group_idle,
  input  logic       group_release,
  input  logic       group_slot,

  output logic       loading,
  output logic       waiting,
  output logic       corr_active,
  output logic       corr_complete,
  output logic [6:0] corr_users
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_LOADING,
    SLOT_LOADED,
    SLOT_CORRELATING,
    SLOT_CORRELATED,
    SLOT_GROUPING
  } slot_state_type;

  slot_state_type slot_state [2];
  logic [1:0]     closing;
  logic [6:0]     users [2];
  logic           corr_slot;
  logic           corr_launch;
  logic           group_next;
  logic           group_launch;
  logic [1:0]     correlating;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = (slot_state[s] == SLOT_FREE);
      correlating[s] = (slot_state[s] == SLOT_CORRELATING);
    end
  end

  // Start the correlator on the slots in turn
  assign corr_launch = (slot_state[corr_slot] == SLOT_LOADED) && !hold && !corr_busy && (correlating == 2'b00);

  // Start grouping on the slots in turn
  // The idle flag only falls a cycle after the start pulse, so a pulse in flight also blocks a launch.
  assign group_launch = (slot_state[group_next] == SLOT_CORRELATED) && group_idle && !group_start;

  // Step each slot
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic loaded;

    assign loaded = closing[s] && !rows_pending[s] && !(rank_busy && (rank_slot == 1'(s)));

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_state[s] <= SLOT_FREE;
        closing[s] <= 1'b0;
      end else begin
        case (slot_state[s])
          SLOT_FREE: begin
            closing[s] <= 1'b0;
            if (set_begin && (set_slot == 1'(s))) begin
              slot_state[s] <= SLOT_LOADING;
            end
          end
          SLOT_LOADING: begin
            if (set_drop && (set_slot == 1'(s))) begin
              slot_state[s] <= SLOT_FREE;
            end else if (set_end && (set_slot == 1'(s))) begin
              closing[s] <= 1'b1;
            end else if (loaded) begin
              slot_state[s] <= SLOT_LOADED;
            end
          end
          SLOT_LOADED: begin
            if (corr_launch && (corr_slot == 1'(s))) begin
              slot_state[s] <= SLOT_CORRELATING;
            end
          end
          SLOT_CORRELATING: begin
            if (corr_done) begin
              slot_state[s] <= SLOT_CORRELATED;
            end
          end
          SLOT_CORRELATED: begin
            if (group_launch && (group_next == 1'(s))) begin
              slot_state[s] <= SLOT_GROUPING;
            end
          end
          default: begin
            // Free the slot once the output has read the set's last rank entry, which is after grouping
            // has read the last conflict row. The next set in this slot clears those rows.
            if (group_release && (group_slot == 1'(s))) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (set_end && (set_slot == 1'(s))) begin
        users[s] <= set_users;
      end
    end
  end

  // Issue the correlator start with the threshold of this moment
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_start <= 1'b0;
      corr_slot <= 1'b0;
      group_start <= 1'b0;
      group_next <= 1'b0;
    end else begin
      corr_start <= corr_launch;
      group_start <= group_launch;
      if (corr_launch) begin
        corr_slot <= !corr_slot;
      end
      if (group_launch) begin
        group_next <= !group_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (corr_launch) begin
      corr_start_slot <= corr_slot;
      corr_start_users <= users[corr_slot];
      corr_start_threshold <= threshold;
    end
    if (group_launch) begin
      group_start_slot <= group_next;
      group_start_users <= users[group_next];
    end
  end

  // Report the state of the correlation memory
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_complete <= 1'b0;
      corr_users <= '0;
    end else if (corr_launch) begin
      corr_complete <= 1'b0;
    end else if (corr_done) begin
      corr_complete <= 1'b1;
      corr_users <= corr_start_users;
    end
  end

  // Report a correlation from the cycle of its launch until its slot is correlated
  // The correlator's busy flag rises a cycle after the launch and falls a cycle before the slot moves on, so
  // the slot state closes both gaps: corr_complete and waiting rise in the cycle in which corr_active falls.
  assign corr_active = corr_launch || (correlating != 2'b00);

  assign loading = (slot_state[0] == SLOT_LOADING) || (slot_state[1] == SLOT_LOADING);
  assign waiting = (slot_state[0] == SLOT_CORRELATED) || (slot_state[1] == SLOT_CORRELATED)
                || (slot_state[0] == SLOT_GROUPING) || (slot_state[1] == SLOT_GROUPING);

endmodule
