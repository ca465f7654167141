// Six-term error correction of one direction's measured waves in block floating point.
module hh_correct (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          engine_reset,
    input  wire          term_fetch,
    input  wire  [8:0]   term_point,
    input  wire          term_dir,
    output logic         terms_read,
    output logic [9:0]   terms_addr,
    input  wire  [383:0] terms_data,
    input  wire          result_valid,
    input  wire  [8:0]   result_point,
    input  wire          result_dir,
    input  wire  [2:0]   result_code,
    input  wire  [255:0] result_words,
    output logic         trace_write,
    output logic [8:0]   trace_point,
    output logic         trace_dir,
    output logic [63:0]  trace_first,
    output logic [63:0]  trace_second,
    output logic         ev_correction_flag
);

    // TERM FETCH
    // The memories answer two cycles after the read. The buffer keeps the
    // terms until the correction starts and copies them into the engine.
    logic         fetch_stage;
    logic         fetch_arrive;
    logic [383:0] term_buffer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            terms_read <= 1'b0;
            fetch_stage <= 1'b0;
            fetch_arrive <= 1'b0;
        end else if (engine_reset) begin
            terms_read <= 1'b0;
            fetch_stage <= 1'b0;
            fetch_arrive <= 1'b0;
        end else begin
            terms_read <= term_fetch;
            fetch_stage <= terms_read;
            fetch_arrive <= fetch_stage;
        end
    end

    always_ff @(posedge clk) begin
        if (term_fetch) begin
            terms_addr <= {term_dir, term_point};
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_arrive) begin
            term_buffer <= terms_data;
        end
    end

    // RESULT BUFFER
    // The direction's reference, reflected and transmitted waves are picked
    // here and held until the engine is free.
    logic        pending;
    logic [8:0]  pending_point;
    logic        pending_dir;
    logic [2:0]  pending_code;
    logic [63:0] pending_reference;
    logic [63:0] pending_reflected;
    logic [63:0] pending_transmitted;
    logic        busy;
    wire         start;

    assign start = pending & ~busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (engine_reset) begin
            pending <= 1'b0;
        end else if (result_valid) begin
            pending <= 1'b1;
        end else if (start) begin
            pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid) begin
            pending_point <= result_point;
            pending_dir <= result_dir;
            pending_code <= result_code;
            pending_reference <= result_dir ? result_words[191:128] : result_words[63:0];
            pending_reflected <= result_dir ? result_words[255:192] : result_words[127:64];
            pending_transmitted <= result_dir ? result_words[127:64] : result_words[255:192];
        end
    end

    // ENGINE INPUTS
    // Terms are taken from the buffer only here, so a fetch for the next
    // direction can land while this correction runs.
    wire         run;
    logic [8:0]  job_point;
    logic        job_dir;
    logic        reference_zero;
    logic [63:0] reference;
    logic [63:0] reflected;
    logic [63:0] transmitted;
    logic [63:0] term [6];                // ED, ES, ER, EX, EL, ET

    assign run = start & (pending_code == 3'd0);

    always_ff @(posedge clk) begin
        if (run) begin
            job_point <= pending_point;
            job_dir <= pending_dir;
            reference_zero <= pending_reference[63:8] == '0;
            reference <= pending_reference;
            reflected <= pending_reflected;
            transmitted <= pending_transmitted;
            for (int index = 0; index < 6; index++) begin
                term[index] <= term_buffer[64*index +: 64];
            end
        end
    end

    // PROGRAM
    // One operation may issue on each unit per cycle. Steps count from the
    // first issue, and the controls of a step are decoded a cycle ahead.
    // Operand selects are one-hot because they sit in front of the Booth recoders.
    localparam logic [12:0] A_ED = 13'd1 << 0;
    localparam logic [12:0] A_ES = 13'd1 << 1;
    localparam logic [12:0] A_ER = 13'd1 << 2;
    localparam logic [12:0] A_EX = 13'd1 << 3;
    localparam logic [12:0] A_EL = 13'd1 << 4;
    localparam logic [12:0] A_ET = 13'd1 << 5;
    localparam logic [12:0] A_X1 = 13'd1 << 6;
    localparam logic [12:0] A_B3 = 13'd1 << 7;
    localparam logic [12:0] A_RR = 13'd1 << 8;
    localparam logic [12:0] A_RECIPROCAL = 13'd1 << 9;
    localparam logic [12:0] A_PASS_A = 13'd1 << 10;
    localparam logic [12:0] A_PASS_B = 13'd1 << 11;
    localparam logic [12:0] A_PASS_C = 13'd1 << 12;

    localparam logic [6:0] B_REFERENCE = 7'd1 << 0;
    localparam logic [6:0] B_B1 = 7'd1 << 1;
    localparam logic [6:0] B_B2 = 7'd1 << 2;
    localparam logic [6:0] B_B3 = 7'd1 << 3;
    localparam logic [6:0] B_PASS_A = 7'd1 << 4;
    localparam logic [6:0] B_PASS_B = 7'd1 << 5;
    localparam logic [6:0] B_PASS_C = 7'd1 << 6;

    localparam logic [1:0] X_REFLECTED = 2'd0;
    localparam logic [1:0] X_TRANSMITTED = 2'd1;
    localparam logic [1:0] X_X1 = 2'd2;
    localparam logic [1:0] X_ONE = 2'd3;

    localparam logic [2:0] TO_Y1 = 3'd0;
    localparam logic [2:0] TO_X1 = 3'd1;
    localparam logic [2:0] TO_B1 = 3'd2;
    localparam logic [2:0] TO_B2 = 3'd3;
    localparam logic [2:0] TO_B3 = 3'd4;
    localparam logic [2:0] TO_RR = 3'd5;
    localparam logic [2:0] TO_RECIPROCAL = 3'd6;
    localparam logic [2:0] TO_OUTPUT = 3'd7;

    typedef struct packed {
        logic        multiply;
        logic [12:0] a_select;
        logic [6:0]  b_select;
        logic        conjugate;
        logic [2:0]  multiply_to;
        logic        add;
        logic [1:0]  x_select;
        logic        subtract;
        logic [2:0]  add_to;
        logic        take_estimate;
        logic        take_result;
    } control_t;

    // The reciprocal's passes run on the multiplier 3, 6 and 9 steps after m
    // is written at step 33, and its result is taken at step 45.
    function automatic control_t program_step(logic [6:0] step);
        control_t word;
        word = '0;
        case (step)
            7'd0: word = '{multiply: 1'b1, a_select: A_ED, b_select: B_REFERENCE, multiply_to: TO_Y1, default: '0};
            7'd1: word = '{multiply: 1'b1, a_select: A_ER, b_select: B_REFERENCE, multiply_to: TO_X1, default: '0};
            7'd2: word = '{multiply: 1'b1, a_select: A_EX, b_select: B_REFERENCE, multiply_to: TO_Y1, default: '0};
            7'd6: word = '{add: 1'b1, x_select: X_REFLECTED, subtract: 1'b1, add_to: TO_B1, default: '0};
            7'd8: word = '{add: 1'b1, x_select: X_TRANSMITTED, subtract: 1'b1, add_to: TO_B1, default: '0};
            7'd11: word = '{multiply: 1'b1, a_select: A_ES, b_select: B_B1, multiply_to: TO_Y1, default: '0};
            7'd12: word = '{multiply: 1'b1, a_select: A_ET, b_select: B_B1, multiply_to: TO_B2, default: '0};
            7'd13: word = '{multiply: 1'b1, a_select: A_ER, b_select: B_B1, multiply_to: TO_X1, default: '0};
            7'd17: word = '{add: 1'b1, x_select: X_X1, add_to: TO_B1, default: '0};
            7'd22: word = '{multiply: 1'b1, a_select: A_ET, b_select: B_B1, multiply_to: TO_B3, default: '0};
            7'd28: word = '{multiply: 1'b1, a_select: A_B3, b_select: B_B3, conjugate: 1'b1, multiply_to: TO_RECIPROCAL, default: '0};
            7'd36: word = '{a_select: A_PASS_A, b_select: B_PASS_A, conjugate: 1'b1, default: '0};
            7'd39: word = '{a_select: A_PASS_B, b_select: B_PASS_B, conjugate: 1'b1, default: '0};
            7'd42: word = '{a_select: A_PASS_C, b_select: B_PASS_C, conjugate: 1'b1, take_estimate: 1'b1, default: '0};
            7'd45: word = '{take_result: 1'b1, default: '0};
            7'd46: word = '{multiply: 1'b1, a_select: A_RECIPROCAL, b_select: B_B3, conjugate: 1'b1, multiply_to: TO_RR, default: '0};
            7'd52: word = '{multiply: 1'b1, a_select: A_RR, b_select: B_B2, multiply_to: TO_B1, default: '0};
            7'd58: word = '{multiply: 1'b1, a_select: A_EL, b_select: B_B1, multiply_to: TO_Y1, default: '0};
            7'd64: word = '{add: 1'b1, x_select: X_ONE, subtract: 1'b1, add_to: TO_B2, default: '0};
            7'd69: word = '{multiply: 1'b1, a_select: A_X1, b_select: B_B2, multiply_to: TO_B2, default: '0};
            7'd75: word = '{multiply: 1'b1, a_select: A_RR, b_select: B_B2, multiply_to: TO_OUTPUT, default: '0};
            default: word = '0;
        endcase
        return word;
    endfunction

    logic [6:0] step;
    wire  [6:0] next_step;
    control_t   control;
    wire        finish;

    assign next_step = run ? 7'd0 : step + 7'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
            control <= '0;
        end else if (engine_reset) begin
            busy <= 1'b0;
            step <= '0;
            control <= '0;
        end else begin
            if (run) begin
                busy <= 1'b1;
            end else if (finish) begin
                busy <= 1'b0;
            end
            if (run | busy) begin
                step <= next_step;
            end
            control <= (run | busy) ? program_step(next_step) : '0;
        end
    end

    // REGISTER FILE
    // Temporaries hold 28-bit mantissas and a 12-bit exponent. Y1 takes u1,
    // u2, u4 and u6, X1 takes u3 and u7, B1 takes D, T, N and S11, B2 takes
    // u5, W and u8, B3 takes G and RR takes R.
    typedef struct packed {
        logic [27:0] i;
        logic [27:0] q;
        logic [11:0] exponent;
    } value_t;

    function automatic value_t unpack(logic [63:0] word);
        value_t value;
        value.i = word[63:36];
        value.q = word[35:8];
        value.exponent = 12'($signed(word[7:0]));
        return value;
    endfunction

    localparam value_t ONE = '{i: 28'h400_0000, q: 28'd0, exponent: -12'sd26};

    value_t y1;
    value_t x1;
    value_t b1;
    value_t b2;
    value_t b3;
    value_t rr;
    logic   denominator_zero;

    // NORMALIZER OUTPUT
    logic [27:0] normal_i;
    logic [27:0] normal_q;
    logic [11:0] normal_exponent;
    logic        normal_zero;
    logic        normal_valid;
    logic [2:0]  normal_to;
    value_t      normal;

    assign normal = '{i: normal_i, q: normal_q, exponent: normal_exponent};
    assign finish = normal_valid & (normal_to == TO_OUTPUT);

    always_ff @(posedge clk) begin
        if (normal_valid) begin
            case (normal_to)
                TO_Y1: y1 <= normal;
                TO_X1: x1 <= normal;
                TO_B1: b1 <= normal;
                TO_B2: b2 <= normal;
                TO_B3: b3 <= normal;
                TO_RR: rr <= normal;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (normal_valid & (normal_to == TO_B3)) begin
            denominator_zero <= normal_zero;
        end
    end

    // MULTIPLY ISSUE
    logic [26:0] recip_m;
    logic [17:0] recip_seed;
    logic [27:0] recip_complement;
    logic [27:0] recip_correction;
    logic [27:0] recip_result;
    logic [11:0] recip_exponent;

    value_t a_source [13];
    value_t b_source [7];

    assign a_source[0] = unpack(term[0]);
    assign a_source[1] = unpack(term[1]);
    assign a_source[2] = unpack(term[2]);
    assign a_source[3] = unpack(term[3]);
    assign a_source[4] = unpack(term[4]);
    assign a_source[5] = unpack(term[5]);
    assign a_source[6] = x1;
    assign a_source[7] = b3;
    assign a_source[8] = rr;
    assign a_source[9] = '{i: recip_result, q: 28'd0, exponent: recip_exponent};
    assign a_source[10] = '{i: {1'b0, recip_m}, q: 28'd0, exponent: 12'd0};
    assign a_source[11] = '{i: {10'd0, recip_seed}, q: 28'd0, exponent: 12'd0};
    assign a_source[12] = '{i: {1'b0, recip_m}, q: {1'b0, recip_m}, exponent: 12'd0};

    assign b_source[0] = unpack(reference);
    assign b_source[1] = b1;
    assign b_source[2] = b2;
    assign b_source[3] = b3;
    assign b_source[4] = '{i: {10'd0, recip_seed}, q: 28'd0, exponent: 12'd0};
    assign b_source[5] = '{i: recip_complement, q: 28'd0, exponent: 12'd0};
    assign b_source[6] = '{i: recip_correction, q: {1'b0, recip_seed, 9'd0}, exponent: 12'd0};

    value_t operand_a;
    value_t operand_b;

    always_comb begin
        operand_a = '0;
        for (int index = 0; index < 13; index++) begin
            operand_a = operand_a | (a_source[index] & {68{control.a_select[index]}});
        end
        operand_b = '0;
        for (int index = 0; index < 7; index++) begin
            operand_b = operand_b | (b_source[index] & {68{control.b_select[index]}});
        end
    end

    // Each operand select, the reciprocal's passes included, is one issue. The
    // multiplier's stages are clocked only while an issue passes through them.
    wire        issue;
    logic [1:0] issue_stage;

    assign issue = |control.a_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_stage <= '0;
        end else if (engine_reset) begin
            issue_stage <= '0;
        end else begin
            issue_stage <= {issue_stage[0], issue};
        end
    end

    logic [56:0] product_i;
    logic [56:0] product_q;

    hh_complex_multiplier u_multiplier (
        .clk(clk),
        .a_i(operand_a.i),
        .a_q(operand_a.q),
        .b_i(operand_b.i),
        .b_q(operand_b.q),
        .conjugate(control.conjugate),
        .stage_enable({issue_stage, issue}),
        .product_i(product_i),
        .product_q(product_q)
    );

    // The product exponent and destination follow the multiplier's three stages.
    logic [2:0]       multiply_valid;
    logic [2:0][2:0]  multiply_to;
    logic [2:0][13:0] multiply_exponent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid <= '0;
            multiply_to <= '0;
        end else if (engine_reset) begin
            multiply_valid <= '0;
            multiply_to <= '0;
        end else begin
            multiply_valid <= {multiply_valid[1:0], control.multiply};
            multiply_to <= {multiply_to[1:0], control.multiply_to};
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            multiply_exponent[0] <= 14'($signed(operand_a.exponent)) + 14'($signed(operand_b.exponent));
        end
        if (issue_stage[0]) begin
            multiply_exponent[1] <= multiply_exponent[0];
        end
        if (issue_stage[1]) begin
            multiply_exponent[2] <= multiply_exponent[1];
        end
    end

    // ADD ISSUE
    value_t operand_x;

    always_comb begin
        case (control.x_select)
            X_REFLECTED: operand_x = unpack(reflected);
            X_TRANSMITTED: operand_x = unpack(transmitted);
            X_X1: operand_x = x1;
            default: operand_x = ONE;
        endcase
    end

    logic [29:0]     sum_i;
    logic [29:0]     sum_q;
    logic [11:0]     sum_exponent;
    logic            sum_keep;
    logic [1:0]      add_valid;
    logic [1:0][2:0] add_to;

    hh_bfp_adder u_adder (
        .clk(clk),
        .x_i(operand_x.i),
        .x_q(operand_x.q),
        .x_exponent(operand_x.exponent),
        .y_i(y1.i),
        .y_q(y1.q),
        .y_exponent(y1.exponent),
        .subtract(control.subtract),
        .stage_enable({add_valid[0], control.add}),
        .sum_i(sum_i),
        .sum_q(sum_q),
        .sum_exponent(sum_exponent),
        .sum_keep(sum_keep)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= '0;
            add_to <= '0;
        end else if (engine_reset) begin
            add_valid <= '0;
            add_to <= '0;
        end else begin
            add_valid <= {add_valid[0], control.add};
            add_to <= {add_to[0], control.add_to};
        end
    end

    // NORMALIZE
    // The program never lets a product and a sum reach the normalizer in the same cycle.
    wire        take_product;
    logic [1:0] stage_valid;
    logic [1:0][2:0] stage_to;

    assign take_product = multiply_valid[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_to <= '0;
        end else if (engine_reset) begin
            stage_valid <= '0;
            stage_to <= '0;
        end else begin
            stage_valid <= {stage_valid[0], multiply_valid[2] | add_valid[1]};
            stage_to <= {stage_to[0], take_product ? multiply_to[2] : add_to[1]};
        end
    end

    assign normal_valid = stage_valid[1];
    assign normal_to = stage_to[1];

    hh_bfp_normalize u_normalize (
        .clk(clk),
        .in_i(take_product ? product_i : 57'($signed(sum_i))),
        .in_q(take_product ? product_q : 57'($signed(sum_q))),
        .in_exponent(take_product ? multiply_exponent[2] : 14'($signed(sum_exponent))),
        .in_keep(~take_product & sum_keep),
        .stage_enable({stage_valid[0], take_product | add_valid[1]}),
        .out_i(normal_i),
        .out_q(normal_q),
        .out_exponent(normal_exponent),
        .out_zero(normal_zero)
    );

    // RECIPROCAL
    hh_reciprocal u_reciprocal (
        .clk(clk),
        .load(normal_valid & (normal_to == TO_RECIPROCAL)),
        .magnitude(normal_i[26:0]),
        .magnitude_exponent(normal_exponent),
        .product(product_i),
        .take_estimate(control.take_estimate),
        .take_result(control.take_result),
        .m(recip_m),
        .seed(recip_seed),
        .complement(recip_complement),
        .correction(recip_correction),
        .result(recip_result),
        .result_exponent(recip_exponent)
    );

    // TRACE WORDS
    // Exponents above 127 become the overflow code and those below -127 become zero.
    localparam logic [63:0] ZERO_REFERENCE = {28'd1, 28'd0, 8'h80};
    localparam logic [63:0] OVERFLOW = {28'd2, 28'd0, 8'h80};

    function automatic logic [63:0] limit(value_t value);
        if ($signed(value.exponent) > 12'sd127) begin
            return OVERFLOW;
        end else if ($signed(value.exponent) < -12'sd127) begin
            return '0;
        end
        return {value.i, value.q, value.exponent[7:0]};
    endfunction

    function automatic logic overflow(logic [11:0] exponent);
        return $signed(exponent) > 12'sd127;
    endfunction

    wire flag_write;
    wire zero_reference;

    assign flag_write = start & (pending_code != 3'd0);
    assign zero_reference = reference_zero | denominator_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_write <= 1'b0;
            ev_correction_flag <= 1'b0;
        end else if (engine_reset) begin
            trace_write <= 1'b0;
            ev_correction_flag <= 1'b0;
        end else begin
            trace_write <= flag_write | finish;
            ev_correction_flag <= finish & (zero_reference | overflow(b1.exponent) | overflow(normal_exponent));
        end
    end

    always_ff @(posedge clk) begin
        if (flag_write) begin
            trace_point <= pending_point;
            trace_dir <= pending_dir;
            trace_first <= {25'd0, pending_code, 28'd0, 8'h80};
            trace_second <= {25'd0, pending_code, 28'd0, 8'h80};
        end else if (finish) begin
            trace_point <= job_point;
            trace_dir <= job_dir;
            trace_first <= zero_reference ? ZERO_REFERENCE : limit(b1);
            trace_second <= zero_reference ? ZERO_REFERENCE : limit(normal);
        end
    end

endmodule
