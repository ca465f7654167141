// Measurement datapath from the sample FIFOs to the normalized dwell results.
module hh_measure #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // COMMANDS AND SETTINGS
  input  logic         engine_reset,
  input  logic         start,
  input  logic         stop,
  input  logic [2:0]   if_index,
  input  logic [7:0]   settle_limit,
  input  logic [15:0]  lock_timeout,
  input  logic [8:0]   first_point,
  input  logic [8:0]   last_point,

  // SAMPLE FIFOS
  input  logic         sets_ready,
  input  logic [55:0]  set_data,
  output logic         set_pop,
  input  logic         adc_reset_active,
  input  logic         nco_clear,

  // SYNTHESIZER
  input  logic         lock,
  output logic         sweep_step,
  output logic         sweep_dir,

  // POINT TABLE AND TERMS
  output logic         table_read,
  output logic [8:0]   table_addr,
  input  logic [31:0]  table_data,
  output logic         term_fetch,
  output logic [8:0]   term_point,
  output logic         term_dir,

  // RESULTS
  output logic         result_valid,
  output logic [8:0]   result_point,
  output logic         result_dir,
  output logic [2:0]   result_code,
  output logic [255:0] result_words,
  output logic         dwell_last,

  // STATUS AND EVENTS
  output logic         busy,
  output logic [8:0]   current_point,
  output logic         current_dir,
  output logic         ev_settle_limit,
  output logic         ev_lock_lost_settle,
  output logic         ev_lock_lost_dwell,
  output logic         ev_lock_timeout,
  output logic         ev_adc_reset_point,
  output logic         ev_sweep_done,
  output logic [7:0]   settle_latency,
  output logic         settle_latency_valid
);

  localparam int WIDTH = 4 / LANES;              // receivers per lane
  localparam int HANDOVER = 3 * WIDTH + 1;       // normalize start to result_valid

  logic [4:1]          pop_delay;
  logic [16*WIDTH-1:0] coefficients;
  logic                sum_enable;
  logic                sum_first;
  logic                compare_first;
  logic                compare_second;
  logic [13:0]         threshold;
  logic [LANES-1:0]    block_ok;
  logic                dwell_start;
  logic                dwell_abort;
  logic [15:0]         dwell_end;
  logic                take;
  logic [15:0]         weight;
  logic                low_enable;
  logic                high_enable;
  logic                normalize_start;
  logic                flag_valid;
  logic [HANDOVER:1]   handover;

  // POP CONTROL
  // Sets are taken at most every other cycle, which gives every lane its two
  // slots per set. At 103 MHz against 50 MHz this still drains the FIFOs.
  assign set_pop = sets_ready & ~adc_reset_active & ~pop_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_delay <= '0;
    end else begin
      pop_delay <= {pop_delay[3:1], set_pop};
    end
  end

  // NCO
  hh_nco #(.LANES(LANES)) u_nco (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (nco_clear),
    .if_index     (if_index),
    .second       (pop_delay[1]),
    .coefficients (coefficients)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hh_lane #(.LANES(LANES)) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .samples         (set_data[14*WIDTH*l +: 14*WIDTH]),
      .load            (set_pop),
      .second          (pop_delay[1]),
      .coefficients    (coefficients),
      .sum_enable      (sum_enable),
      .sum_first       (sum_first),
      .compare_first   (compare_first),
      .compare_second  (compare_second),
      .threshold       (threshold),
      .block_ok        (block_ok[l]),
      .dwell_start     (dwell_start),
      .take            (take),
      .weight          (weight),
      .low_enable      (low_enable),
      .high_enable     (high_enable),
      .normalize_start (normalize_start),
      .result_words    (result_words[64*WIDTH*l +: 64*WIDTH])
    );
  end

  // WINDOW
  // The window stage sees a set four cycles after its pop, after the
  // settling decision on the block before it.
  hh_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (engine_reset),
    .dwell_start     (dwell_start),
    .dwell_abort     (dwell_abort),
    .dwell_end       (dwell_end),
    .strobe          (pop_delay[4]),
    .take            (take),
    .weight          (weight),
    .low_enable      (low_enable),
    .high_enable     (high_enable),
    .normalize_start (normalize_start)
  );

  // SEQUENCER
  hh_settle u_settle (
    .clk                  (clk),
    .rst_n                (rst_n),
    .engine_reset         (engine_reset),
    .start                (start),
    .stop                 (stop),
    .settle_limit         (settle_limit),
    .lock_timeout         (lock_timeout),
    .first_point          (first_point),
    .last_point           (last_point),
    .pop                  (set_pop),
    .adc_reset_active     (adc_reset_active),
    .lock                 (lock),
    .sweep_step           (sweep_step),
    .sweep_dir            (sweep_dir),
    .sum_enable           (sum_enable),
    .sum_first            (sum_first),
    .compare_first        (compare_first),
    .compare_second       (compare_second),
    .threshold            (threshold),
    .lanes_ok             (&block_ok),
    .dwell_start          (dwell_start),
    .dwell_abort          (dwell_abort),
    .dwell_end            (dwell_end),
    .table_read           (table_read),
    .table_addr           (table_addr),
    .table_data           (table_data),
    .flag_valid           (flag_valid),
    .result_point         (result_point),
    .result_dir           (result_dir),
    .result_code          (result_code),
    .dwell_last           (dwell_last),
    .busy                 (busy),
    .current_point        (current_point),
    .current_dir          (current_dir),
    .ev_settle_limit      (ev_settle_limit),
    .ev_lock_lost_settle  (ev_lock_lost_settle),
    .ev_lock_lost_dwell   (ev_lock_lost_dwell),
    .ev_lock_timeout      (ev_lock_timeout),
    .ev_adc_reset_point   (ev_adc_reset_point),
    .ev_sweep_done        (ev_sweep_done),
    .settle_latency       (settle_latency),
    .settle_latency_valid (settle_latency_valid)
  );

  assign term_fetch = dwell_start;
  assign term_point = current_point;
  assign term_dir = sweep_dir;

  // HAND-OVER
  // Every lane normalizes on the same schedule, so the results are complete
  // a fixed time after the start. An engine reset drops a hand-over in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover <= '0;
    end else if (engine_reset) begin
      handover <= '0;
    end else begin
      handover <= {handover[HANDOVER-1:1], normalize_start};
    end
  end

  assign result_valid = flag_valid | handover[HANDOVER];

endmodule
