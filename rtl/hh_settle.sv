// Sweep sequencer with the synthesizer handshake, settling decision and dwell count.
module hh_settle (
  input  logic        clk,
  input  logic        rst_n,

  // COMMANDS AND SETTINGS
  input  logic        engine_reset,
  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  settle_limit,
  input  logic [15:0] lock_timeout,
  input  logic [8:0]  first_point,
  input  logic [8:0]  last_point,

  // SETS AND SYNTHESIZER
  input  logic        pop,
  input  logic        adc_reset_active,
  input  logic        lock,
  output logic        sweep_step,
  output logic        sweep_dir,

  // LANES AND WINDOW
  output logic        sum_enable,
  output logic        sum_first,
  output logic        compare_first,
  output logic        compare_second,
  output logic [13:0] threshold,
  input  logic        lanes_ok,
  output logic        dwell_start,
  output logic        dwell_abort,
  output logic [15:0] dwell_end,

  // POINT TABLE
  output logic        table_read,
  output logic [8:0]  table_addr,
  input  logic [31:0] table_data,

  // RESULTS AND STATUS
  output logic        flag_valid,
  output logic [8:0]  result_point,
  output logic        result_dir,
  output logic [2:0]  result_code,
  output logic        dwell_last,
  output logic        busy,
  output logic [8:0]  current_point,
  output logic        current_dir,
  output logic        ev_settle_limit,
  output logic        ev_lock_lost_settle,
  output logic        ev_lock_lost_dwell,
  output logic        ev_lock_timeout,
  output logic        ev_adc_reset_point,
  output logic        ev_sweep_done,
  output logic [7:0]  settle_latency,
  output logic        settle_latency_valid
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    SELECT,
    WAIT_LOW,
    STEP,
    WAIT_HIGH,
    SETTLE,
    DWELL,
    HOLD
  } state_t;

  localparam logic [2:0] CODE_MEASURED = 3'd0;
  localparam logic [2:0] CODE_NOT_SETTLED = 3'd3;
  localparam logic [2:0] CODE_LOCK_LOST = 3'd4;

  state_t      state;
  state_t      state_next;
  logic [8:0]  point;
  logic [1:0]  pending;         // reverse, forward
  logic [23:0] wait_count;
  logic [15:0] set_count;
  logic [7:0]  block_count;
  logic        block_check;
  logic        block_limit;
  logic        at_last;
  logic [2:1]  on_delay;
  logic [2:1]  first_delay;
  logic [5:1]  last_delay;
  logic [8:0]  fetch_point;
  logic        fetch_more;
  logic [2:1]  read_delay;
  logic        entry_full;
  logic [31:0] next_entry;

  // CONDITIONS
  logic       leave;
  logic       launch;
  logic       empty_sweep;
  logic       wait_expired;
  logic       decision;
  logic       settled;
  logic       dwell_done;
  logic       adc_abandon;
  logic       adc_reset_seen;
  logic       adc_reset_begin;
  logic       finished;
  logic       cancel;
  logic [7:0] limit_minus_one;

  assign leave = engine_reset | stop;
  assign launch = start & ((state == IDLE) | leave);
  assign empty_sweep = first_point > last_point;
  assign wait_expired = wait_count == {lock_timeout, 8'hFF};
  assign decision = last_delay[5] & (state == SETTLE);
  assign settled = block_check & lanes_ok;
  assign dwell_done = (state == DWELL) & pop & at_last & lock & ~leave;
  assign adc_abandon = adc_reset_active & ((state == WAIT_HIGH) | (state == SETTLE) | (state == DWELL));
  assign adc_reset_begin = adc_reset_active & ~adc_reset_seen;
  assign finished = (state == SELECT) & (pending == 2'b00) & (point == last_point);
  assign limit_minus_one = (settle_limit < 8'd2) ? 8'd1 : settle_limit - 8'd1;

  // NEXT STATE
  // Commands act in the order engine reset, stop, start, so a start that
  // comes with either of the others begins a new sweep.
  always_comb begin
    state_next = state;
    case (state)
      LOAD: begin
        if (entry_full) begin
          state_next = SELECT;
        end
      end
      SELECT: begin
        if (pending != 2'b00) begin
          state_next = WAIT_LOW;
        end else if (finished) begin
          state_next = IDLE;
        end else begin
          state_next = LOAD;
        end
      end
      WAIT_LOW: begin
        if (!lock) begin
          state_next = STEP;
        end else if (wait_expired) begin
          state_next = IDLE;
        end
      end
      STEP: begin
        state_next = WAIT_HIGH;
      end
      WAIT_HIGH: begin
        if (lock) begin
          state_next = SETTLE;
        end else if (wait_expired) begin
          state_next = IDLE;
        end
      end
      SETTLE: begin
        if (!lock) begin
          state_next = WAIT_HIGH;
        end else if (decision & settled) begin
          state_next = DWELL;
        end else if (decision & block_limit) begin
          state_next = SELECT;
        end
      end
      DWELL: begin
        if (!lock | dwell_done) begin
          state_next = SELECT;
        end
      end
      HOLD: begin
        if (!adc_reset_active) begin
          state_next = WAIT_HIGH;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (adc_abandon) begin
      state_next = HOLD;
    end
    if (leave) begin
      state_next = IDLE;
    end
    if (launch & !empty_sweep) begin
      state_next = LOAD;
    end
  end

  assign cancel = (state == SETTLE) & (state_next != SETTLE) & (state_next != DWELL);
  assign dwell_last = dwell_done;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      sweep_step <= 1'b0;
      sweep_dir <= 1'b0;
      current_point <= 9'd0;
      current_dir <= 1'b0;
      point <= 9'd0;
      pending <= 2'b00;
      dwell_end <= 16'd0;
      threshold <= 14'd0;
      wait_count <= 24'd0;
      dwell_start <= 1'b0;
      dwell_abort <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
      sweep_step <= (state_next == WAIT_HIGH) | (state_next == SETTLE) | (state_next == DWELL) | (state_next == HOLD);
      dwell_start <= (state == SETTLE) & (state_next == DWELL);
      dwell_abort <= (state == DWELL) & (state_next != DWELL) & ~dwell_done;

      if ((state == LOAD) & entry_full) begin
        point <= table_addr;
        pending <= next_entry[31:30];
        dwell_end <= next_entry[15:0] - 16'd1;
        threshold <= next_entry[29:16];
      end

      // The forward direction is served first, so the lower pending bit
      // always belongs to the exchange in progress.
      if ((state == SELECT) & (state_next == WAIT_LOW)) begin
        current_point <= point;
        current_dir <= ~pending[0];
      end
      if ((state == WAIT_LOW) & (state_next == STEP)) begin
        sweep_dir <= current_dir;
      end
      if (((state == SETTLE) | (state == DWELL)) & (state_next == SELECT)) begin
        pending <= sweep_dir ? 2'b00 : {pending[1], 1'b0};
      end

      if ((state_next == state) & ((state == WAIT_LOW) | (state == WAIT_HIGH))) begin
        wait_count <= wait_count + 24'd1;
      end else begin
        wait_count <= 24'd0;
      end
    end
  end

  // SET AND BLOCK COUNT
  // Sets are counted from the end of the last block, so the sets taken
  // before the decision are already counted when the dwell begins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count <= 16'd0;
      block_count <= 8'd0;
      block_check <= 1'b0;
      block_limit <= 1'b0;
      at_last <= 1'b0;
    end else begin
      at_last <= set_count == dwell_end;
      if ((state_next == SETTLE) & (state != SETTLE)) begin
        set_count <= 16'd0;
        block_count <= 8'd0;
      end else if (pop & (state == SETTLE)) begin
        set_count <= {12'd0, set_count[3:0] + 4'd1};
        if (set_count[3:0] == 4'hF) begin
          block_count <= block_count + 8'd1;
          block_check <= block_count != 8'd0;
          block_limit <= block_count >= limit_minus_one;
        end
      end else if (pop & (state == DWELL)) begin
        set_count <= set_count + 16'd1;
      end
    end
  end

  // LANE STAGES
  // A tag follows each settling set to the block adders (two and three
  // cycles after the pop), the compares (three and four) and the decision
  // (five). The lanes register their controls again, so these leave one
  // cycle early. Tags of an abandoned attempt are dropped.
  logic settle_pop;

  assign settle_pop = pop & (state == SETTLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_delay <= '0;
      first_delay <= '0;
      last_delay <= '0;
    end else if (cancel | leave) begin
      on_delay <= '0;
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      on_delay <= {on_delay[1], settle_pop};
      first_delay <= {first_delay[1], settle_pop & (set_count[3:0] == 4'h0)};
      last_delay <= {last_delay[4:1], settle_pop & (set_count[3:0] == 4'hF)};
    end
  end

  assign sum_enable = on_delay[1] | on_delay[2];
  assign sum_first = first_delay[1] | first_delay[2];
  assign compare_first = last_delay[2];
  assign compare_second = last_delay[3];

  // POINT TABLE PREFETCH
  // The entry of the next point is read while the current one runs.
  logic issue;

  assign issue = busy & ~leave & fetch_more & ~entry_full & ~table_read & (read_delay == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_point <= 9'd0;
      fetch_more <= 1'b0;
      read_delay <= '0;
      entry_full <= 1'b0;
      next_entry <= 32'd0;
      table_read <= 1'b0;
      table_addr <= 9'd0;
    end else if (leave | launch) begin
      fetch_point <= first_point;
      fetch_more <= launch & !empty_sweep;
      read_delay <= '0;
      entry_full <= 1'b0;
      table_read <= 1'b0;
    end else begin
      table_read <= issue;
      read_delay <= {read_delay[1], table_read};
      if (issue) begin
        table_addr <= fetch_point;
        fetch_point <= fetch_point + 9'd1;
        fetch_more <= fetch_point != last_point;
      end
      if (read_delay[2]) begin
        next_entry <= table_data;
        entry_full <= 1'b1;
      end else if ((state == LOAD) & entry_full) begin
        entry_full <= 1'b0;
      end
    end
  end

  // RESULTS AND EVENTS
  logic lost_in_dwell;
  logic not_settled;

  assign lost_in_dwell = (state == DWELL) & (state_next == SELECT) & ~dwell_done;
  assign not_settled = (state == SETTLE) & (state_next == SELECT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
      result_point <= 9'd0;
      result_dir <= 1'b0;
      result_code <= CODE_MEASURED;
      ev_settle_limit <= 1'b0;
      ev_lock_lost_settle <= 1'b0;
      ev_lock_lost_dwell <= 1'b0;
      ev_lock_timeout <= 1'b0;
      ev_adc_reset_point <= 1'b0;
      ev_sweep_done <= 1'b0;
      adc_reset_seen <= 1'b0;
    end else begin
      adc_reset_seen <= adc_reset_active;
      flag_valid <= lost_in_dwell | not_settled;
      if (dwell_done | lost_in_dwell | not_settled) begin
        result_point <= current_point;
        result_dir <= sweep_dir;
      end
      if (dwell_done) begin
        result_code <= CODE_MEASURED;
      end else if (lost_in_dwell) begin
        result_code <= CODE_LOCK_LOST;
      end else if (not_settled) begin
        result_code <= CODE_NOT_SETTLED;
      end
      ev_settle_limit <= not_settled;
      ev_lock_lost_settle <= (state == SETTLE) & (state_next == WAIT_HIGH);
      ev_lock_lost_dwell <= lost_in_dwell;
      ev_lock_timeout <= ((state == WAIT_LOW) | (state == WAIT_HIGH)) & (state_next == IDLE) & ~leave;
      // A direction that reaches step 3 while the ADC reset runs waits in
      // HOLD as well, but only one caught by the start of the reset is lost.
      ev_adc_reset_point <= (state_next == HOLD) & (state != HOLD) & adc_reset_begin;
      ev_sweep_done <= (finished & ~leave) | (launch & empty_sweep);
    end
  end

  // SETTLE LATENCY
  // The gap before the first set after a block is kept, and reported once
  // that block is known to have settled.
  logic [7:0] gap;
  logic       gap_valid;
  logic       latency_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 8'd0;
      gap_valid <= 1'b0;
      latency_pending <= 1'b0;
      settle_latency <= 8'd0;
      settle_latency_valid <= 1'b0;
    end else begin
      if (pop) begin
        gap <= 8'd1;
      end else if (gap != 8'hFF) begin
        gap <= gap + 8'd1;
      end

      if (pop & ((state == SETTLE) | (state == DWELL)) & (set_count == 16'd0) & (block_count != 8'd0)) begin
        settle_latency <= gap;
        gap_valid <= 1'b1;
      end else if (settle_pop & (set_count[3:0] == 4'hF)) begin
        gap_valid <= 1'b0;
      end

      settle_latency_valid <= latency_pending & gap_valid & (state == DWELL);
      if (dwell_start) begin
        latency_pending <= 1'b1;
      end else if (gap_valid | (state != DWELL)) begin
        latency_pending <= 1'b0;
      end
    end
  end

endmodule
