// NPRACH timing search

module petalite_search #(
    parameter int BUTTERFLIES = 2
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               occasion_start,
    input  logic        [2:0]  log2_repetitions,
    input  logic [2:0][6:0]    final_candidates,
    output logic               bin_request_valid,
    input  logic               bin_request_ready,
    output logic        [1:0]  bin_request_sector,
    output logic        [5:0]  bin_request_candidate,
    output logic        [3:0]  bin_request_distance,
    input  logic               bin_response_valid,
    input  logic signed [26:0] bin_response_real,
    input  logic signed [26:0] bin_response_imag,
    input  logic        [9:0]  bin_response_count,
    output logic               result_valid,
    input  logic               result_ready,
    output logic        [1:0]  result_sector,
    output logic        [5:0]  result_candidate,
    output logic        [6:0]  result_timing,
    output logic        [15:0] result_peak,
    output logic        [16:0] result_noise,
    output logic        [4:0]  result_exponent,
    output logic               result_any
);

    // Operands per cycle and macros are both 2 * BUTTERFLIES. The 128 points are spread over the
    // macros by parity masks so that the operands of one cycle always sit in different macros.
    localparam int OPERANDS = 2 * BUTTERFLIES;
    localparam int COUNT_WIDTH = (BUTTERFLIES == 2) ? 5 : 6;
    localparam int BANK_WIDTH = (BUTTERFLIES == 2) ? 2 : 1;
    localparam logic [1:0][6:0] BANK_MASKS = (BUTTERFLIES == 2) ? {7'b0101010, 7'b1010101}
                                                                : {7'b0000000, 7'b1111111};
    localparam logic [COUNT_WIDTH-1:0] LAST_COUNT = '1;
    localparam logic [COUNT_WIDTH-1:0] LAST_BIN_COUNT = COUNT_WIDTH'(11);
    localparam logic [2:0] LAST_STAGE = 3'd6;

    typedef logic [COUNT_WIDTH-1:0] count_t;
    typedef logic [BANK_WIDTH-1:0]  bank_t;

    // transform array position of one operand: bit 6 - stage is the span bit, and with two
    // butterflies the second one sits on the next lower bit (bit 1 in the last stage)
    function automatic logic [6:0] operand_position(input logic [2:0] stage, input count_t count, input int operand);
        logic [6:0] index;
        logic [6:0] low_mask;
        logic [2:0] span_bit;
        logic [2:0] low_bit;
        logic [6:0] position;
        index = 7'(count);
        span_bit = 3'd6 - stage;
        if (BUTTERFLIES == 2) begin
            low_bit = (stage == LAST_STAGE) ? 3'd0 : 3'd5 - stage;
            low_mask = (7'd1 << low_bit) - 7'd1;
            position = ((index & ~low_mask) << 2) | (index & low_mask);
            if (operand >= 2) begin
                position = position | ((stage == LAST_STAGE) ? 7'd2 : (7'd1 << low_bit));
            end
        end else begin
            low_mask = (7'd1 << span_bit) - 7'd1;
            position = ((index & ~low_mask) << 1) | (index & low_mask);
        end
        if (operand % 2 == 1) begin
            position = position | (7'd1 << span_bit);
        end
        return position;
    endfunction

    function automatic bank_t bank_of(input logic [6:0] position);
        bank_t bank;
        for (int bit_index = 0; bit_index < BANK_WIDTH; bit_index++) begin
            bank[bit_index] = ^(position & BANK_MASKS[bit_index]);
        end
        return bank;
    endfunction

    function automatic count_t address_of(input logic [6:0] position);
        return count_t'(position >> BANK_WIDTH);
    endfunction

    function automatic logic [5:0] twiddle_of(input logic [2:0] stage, input logic [6:0] position);
        return 6'((position & ((7'd64 >> stage) - 7'd1)) << stage);
    endfunction

    function automatic logic [6:0] reverse_bits(input logic [6:0] position);
        logic [6:0] reversed;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
            reversed[bit_index] = position[6 - bit_index];
        end
        return reversed;
    endfunction

    // larger real part wins, the lower timing on a tie
    function automatic logic better(input logic signed [15:0] first_value, input logic [6:0] first_timing,
                                    input logic signed [15:0] second_value, input logic [6:0] second_timing);
        return first_value > second_value || (first_value == second_value && first_timing < second_timing);
    endfunction

    function automatic logic [16:0] magnitude(input logic signed [15:0] value);
        return value[15] ? 17'(-17'(value)) : 17'(value);
    endfunction

    // x = (v + 2^(e-1)) >>> e with v = q << L: shift q << 8 right by e + 7 - L, which keeps one bit
    // more than x, and a cycle later add one and halve (for e = 0 this gives v)
    function automatic logic signed [13:0] scale(input logic signed [26:0] quotient, input logic [4:0] shift);
        logic signed [34:0] expanded;
        expanded = {quotient, 8'd0};
        return 14'(expanded >>> shift);
    endfunction

    function automatic logic signed [12:0] round_half(input logic signed [13:0] value);
        return 13'((value + 14'sd1) >>> 1);
    endfunction

    logic                              bins_ready;
    logic [1:0]                        bins_sector;
    logic [5:0]                        bins_candidate;
    logic [4:0]                        bins_exponent;
    logic [4:0]                        bins_shift;
    logic                              bins_any;
    logic                              bins_release;
    logic                              bins_advance;
    logic signed [26:0]                head_real;
    logic signed [26:0]                head_imag;

    logic                              issue_running;
    logic [2:0]                        issue_stage;
    count_t                            issue_count;
    logic                              issue_now;
    logic                              issue_last;
    logic                              transform_start;
    logic [1:0]                        transform_sector;
    logic [5:0]                        transform_candidate;
    logic [4:0]                        transform_exponent;
    logic [4:0]                        transform_shift;
    logic                              transform_any;
    logic                              candidate_enable;
    logic                              candidate_clk;

    logic [7:0]                        control_valid;
    logic [7:0][2:0]                   control_stage;
    logic [7:0][COUNT_WIDTH-1:0]       control_count;

    logic [OPERANDS-1:0][6:0]          issue_position;
    logic [OPERANDS-1:0][COUNT_WIDTH-1:0] issue_address;
    logic                              read_enable;
    logic [OPERANDS-1:0][COUNT_WIDTH-1:0] read_address;
    logic [OPERANDS-1:0][31:0]         read_data;
    logic [OPERANDS-1:0][31:0]         capture;
`ifdef PETALITE_BUTTERFLIES
    logic [OPERANDS-1:0]               capture_clk;
    logic                              operand_clk;
    logic [BUTTERFLIES-1:0]            butterfly_clk;
`endif
    logic                              first_bin;
    logic signed [13:0]                input_real;
    logic signed [13:0]                input_imag;
    logic [OPERANDS-1:0][6:0]          route_position;
    logic [OPERANDS-1:0][6:0]          twiddle_position;
    logic [OPERANDS-1:0][BANK_WIDTH-1:0] read_route;
    logic [BUTTERFLIES-1:0][5:0]       twiddle_index;
    logic [OPERANDS-1:0][31:0]         routed_word;
    logic [OPERANDS-1:0][31:0]         operand_word;
    logic [OPERANDS-1:0][31:0]         output_word;

    logic [OPERANDS-1:0][6:0]          write_position;
    logic [OPERANDS-1:0][COUNT_WIDTH-1:0] write_address_next;
    logic [OPERANDS-1:0][BANK_WIDTH-1:0] write_source_next;
    logic                              write_enable;
    logic [OPERANDS-1:0][COUNT_WIDTH-1:0] write_address;
    logic [OPERANDS-1:0][BANK_WIDTH-1:0] write_source;
    logic [OPERANDS-1:0][31:0]         write_data;

    logic [OPERANDS-1:0][6:0]          output_timing;
    logic                              pair_valid;
    logic                              pair_first;
    logic                              pair_last;
    logic [BUTTERFLIES-1:0][15:0]      pair_value;
    logic [BUTTERFLIES-1:0][6:0]       pair_timing;
    logic [OPERANDS-1:0][16:0]         pair_noise;
    logic                              cycle_valid;
    logic                              cycle_first;
    logic                              cycle_last;
    logic signed [15:0]                cycle_value;
    logic [6:0]                        cycle_timing;
    logic [18:0]                       cycle_noise;
    logic signed [15:0]                cycle_value_next;
    logic [6:0]                        cycle_timing_next;
    logic [18:0]                       cycle_noise_next;
    logic signed [15:0]                best_value;
    logic [6:0]                        best_timing;
    logic                              best_clk;
    logic [23:0]                       noise_sum;
    logic                              peak_final;
    logic [1:0]                        peak_sector;
    logic [5:0]                        peak_candidate;
    logic [4:0]                        peak_exponent;
    logic                              peak_any;
    logic                              result_clk;

    // bins in, divided and scaled
    petalite_bin_normalizer u_normalizer (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .test_enable           (test_enable),
        .occasion_start        (occasion_start),
        .log2_repetitions      (log2_repetitions),
        .final_candidates      (final_candidates),
        .bin_request_valid     (bin_request_valid),
        .bin_request_ready     (bin_request_ready),
        .bin_request_sector    (bin_request_sector),
        .bin_request_candidate (bin_request_candidate),
        .bin_request_distance  (bin_request_distance),
        .bin_response_valid    (bin_response_valid),
        .bin_response_real     (bin_response_real),
        .bin_response_imag     (bin_response_imag),
        .bin_response_count    (bin_response_count),
        .bins_ready            (bins_ready),
        .bins_sector           (bins_sector),
        .bins_candidate        (bins_candidate),
        .bins_exponent         (bins_exponent),
        .bins_shift            (bins_shift),
        .bins_any              (bins_any),
        .bins_release          (bins_release),
        .bins_advance          (bins_advance),
        .head_real             (head_real),
        .head_imag             (head_imag)
    );

    // Issue one cycle of butterflies at a time, stage after stage with no gap. A result is written
    // 8 cycles after its issue, and because every stage walks the points in the same order, the next
    // stage reads a point no sooner than 16 issues after the one that wrote it (32 with one
    // butterfly). The last stage waits while the previous result is still held.
    assign issue_now = issue_running && !(issue_stage == LAST_STAGE && issue_count == '0 && peak_final);
    assign issue_last = issue_now && issue_stage == LAST_STAGE && issue_count == LAST_COUNT;
    assign transform_start = bins_ready && (!issue_running || issue_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_running <= 1'b0;
            issue_stage <= '0;
            issue_count <= '0;
        end else if (occasion_start) begin
            issue_running <= 1'b0;
            issue_stage <= '0;
            issue_count <= '0;
        end else begin
            if (transform_start) begin
                issue_running <= 1'b1;
                issue_stage <= '0;
                issue_count <= '0;
            end else if (issue_now) begin
                issue_count <= issue_count + 1'b1;
                if (issue_count == LAST_COUNT) begin
                    if (issue_stage == LAST_STAGE) begin
                        issue_running <= 1'b0;
                    end else begin
                        issue_stage <= issue_stage + 3'd1;
                    end
                end
            end
        end
    end

    // Clock the candidate details only while bins wait or the last stage starts. The enable
    // covers every load below, so each register keeps its own load condition.
    assign candidate_enable = bins_ready
                            || (issue_running && issue_stage == LAST_STAGE && issue_count == '0);

    petalite_clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (candidate_enable),
        .test_enable (test_enable),
        .gated_clk   (candidate_clk)
    );

    // hold the candidate while it is transformed
    always_ff @(posedge candidate_clk or negedge rst_n) begin
        if (!rst_n) begin
            transform_sector <= '0;
            transform_candidate <= '0;
            transform_exponent <= '0;
            transform_shift <= '0;
            transform_any <= 1'b0;
        end else if (transform_start) begin
            transform_sector <= bins_sector;
            transform_candidate <= bins_candidate;
            transform_exponent <= bins_exponent;
            transform_shift <= bins_shift;
            transform_any <= bins_any;
        end
    end

    // Control pipeline, entry i belongs to the issue i + 1 cycles ago. After an issue the macros
    // read (1), the data is captured (2), routed to the butterflies (3), the butterflies take
    // four cycles (4 to 7) and the results are written (8).
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_valid <= '0;
            control_stage <= '0;
            control_count <= '0;
        end else begin
            control_valid <= occasion_start ? 8'd0 : {control_valid[6:0], issue_now};
            control_stage <= {control_stage[6:0], issue_stage};
            control_count <= {control_count[6:0], issue_count};
        end
    end

    // read addresses, one operand per macro
    always_comb begin
        for (int operand = 0; operand < OPERANDS; operand++) begin
            issue_position[operand] = operand_position(issue_stage, issue_count, operand);
        end
        for (int macro = 0; macro < OPERANDS; macro++) begin
            issue_address[macro] = '0;
            for (int operand = 0; operand < OPERANDS; operand++) begin
                if (bank_of(issue_position[operand]) == bank_t'(macro)) begin
                    issue_address[macro] = address_of(issue_position[operand]);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            read_address <= '0;
        end else begin
            read_enable <= issue_now && issue_stage != 3'd0 && !occasion_start;
            read_address <= issue_address;
        end
    end

    // The first stage takes bin n at count n = 1..11 from the head of the normalizer and shifts it
    // on, and the normalizer may refill once count 11 has been taken.
    assign first_bin = control_valid[1] && control_stage[1] == 3'd0 && control_count[1] != '0
                    && control_count[1] <= LAST_BIN_COUNT;
    assign bins_advance = first_bin;
    assign bins_release = first_bin && control_count[1] == LAST_BIN_COUNT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_real <= '0;
            input_imag <= '0;
        end else begin
            input_real <= first_bin ? scale(head_real, transform_shift) : 14'sd0;
            input_imag <= first_bin ? scale(head_imag, transform_shift) : 14'sd0;
        end
    end

    // operand routes, then twiddles a cycle later
    always_comb begin
        for (int operand = 0; operand < OPERANDS; operand++) begin
            route_position[operand] = operand_position(control_stage[1], control_count[1], operand);
            twiddle_position[operand] = operand_position(control_stage[2], control_count[2], operand);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_route <= '0;
            twiddle_index <= '0;
        end else begin
            for (int operand = 0; operand < OPERANDS; operand++) begin
                read_route[operand] <= bank_of(route_position[operand]);
            end
            for (int butterfly = 0; butterfly < BUTTERFLIES; butterfly++) begin
                twiddle_index[butterfly] <= twiddle_of(control_stage[2], twiddle_position[2 * butterfly]);
            end
        end
    end

    // transform memories, port A reads and port B writes
    for (genvar macro = 0; macro < OPERANDS; macro++) begin : g_memory
        petalite_sram_256x32 u_memory (
            .clk          (clk),
            .a_enable     (read_enable),
            .a_write      (1'b0),
            .a_address    (8'(read_address[macro])),
            .a_write_data (32'd0),
            .a_read_data  (read_data[macro]),
            .b_enable     (write_enable),
            .b_write      (1'b1),
            .b_address    (8'(write_address[macro])),
            .b_write_data (write_data[macro]),
            .b_read_data  ()
        );

`ifdef PETALITE_BUTTERFLIES
        // With two butterflies each macro's capture loads only in the cycle after its read. The
        // released block has no define, so its netlist stays as it was.
        if (BUTTERFLIES == 2) begin : g_capture_gate
            petalite_clock_gate u_gate (
                .clk         (clk),
                .enable      (control_valid[1]),
                .test_enable (test_enable),
                .gated_clk   (capture_clk[macro])
            );
        end else begin : g_capture_clock
            assign capture_clk[macro] = clk;
        end

        always_ff @(posedge capture_clk[macro] or negedge rst_n) begin
            if (!rst_n) begin
                capture[macro] <= '0;
            end else begin
                capture[macro] <= read_data[macro];
            end
        end
`else
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                capture[macro] <= '0;
            end else begin
                capture[macro] <= read_data[macro];
            end
        end
`endif

        assign write_data[macro] = output_word[write_source[macro]];
    end

    // route the operands, the first stage takes the bins at n = 1..11 and zeros elsewhere
    always_comb begin
        for (int operand = 0; operand < OPERANDS; operand++) begin
            routed_word[operand] = (control_stage[2] == 3'd0) ? 32'd0 : capture[read_route[operand]];
        end
        if (control_stage[2] == 3'd0) begin
            routed_word[0] = {16'(round_half(input_real)), 16'(round_half(input_imag))};
        end
    end

`ifdef PETALITE_BUTTERFLIES
    // with two butterflies the operands load only for an issue in flight
    if (BUTTERFLIES == 2) begin : g_operand_gate
        petalite_clock_gate u_gate (
            .clk         (clk),
            .enable      (control_valid[2]),
            .test_enable (test_enable),
            .gated_clk   (operand_clk)
        );
    end else begin : g_operand_clock
        assign operand_clk = clk;
    end

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_word <= '0;
        end else begin
            operand_word <= routed_word;
        end
    end
`else
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_word <= '0;
        end else begin
            operand_word <= routed_word;
        end
    end
`endif

    // butterflies
    for (genvar butterfly = 0; butterfly < BUTTERFLIES; butterfly++) begin : g_butterfly
`ifdef PETALITE_BUTTERFLIES
        // with two butterflies each one runs only while its four stages hold an issue
        if (BUTTERFLIES == 2) begin : g_gate
            petalite_clock_gate u_gate (
                .clk         (clk),
                .enable      (|control_valid[6:3]),
                .test_enable (test_enable),
                .gated_clk   (butterfly_clk[butterfly])
            );
        end else begin : g_clock
            assign butterfly_clk[butterfly] = clk;
        end

        petalite_butterfly u_butterfly (
            .clk           (butterfly_clk[butterfly]),
`else
        petalite_butterfly u_butterfly (
            .clk           (clk),
`endif
            .rst_n         (rst_n),
            .a_real        (operand_word[2 * butterfly][31:16]),
            .a_imag        (operand_word[2 * butterfly][15:0]),
            .b_real        (operand_word[2 * butterfly + 1][31:16]),
            .b_imag        (operand_word[2 * butterfly + 1][15:0]),
            .twiddle_index (twiddle_index[butterfly]),
            .sum_real      (output_word[2 * butterfly][31:16]),
            .sum_imag      (output_word[2 * butterfly][15:0]),
            .rotated_real  (output_word[2 * butterfly + 1][31:16]),
            .rotated_imag  (output_word[2 * butterfly + 1][15:0])
        );
    end

    // write back in place, except for the last stage
    always_comb begin
        for (int operand = 0; operand < OPERANDS; operand++) begin
            write_position[operand] = operand_position(control_stage[6], control_count[6], operand);
        end
        for (int macro = 0; macro < OPERANDS; macro++) begin
            write_address_next[macro] = '0;
            write_source_next[macro] = '0;
            for (int operand = 0; operand < OPERANDS; operand++) begin
                if (bank_of(write_position[operand]) == bank_t'(macro)) begin
                    write_address_next[macro] = address_of(write_position[operand]);
                    write_source_next[macro] = bank_t'(operand);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_address <= '0;
            write_source <= '0;
        end else begin
            write_enable <= control_valid[6] && control_stage[6] != LAST_STAGE && !occasion_start;
            write_address <= write_address_next;
            write_source <= write_source_next;
        end
    end

    // peak and noise, pairs first
    always_comb begin
        for (int operand = 0; operand < OPERANDS; operand++) begin
            output_timing[operand] = reverse_bits(operand_position(LAST_STAGE, control_count[7], operand));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_first <= 1'b0;
            pair_last <= 1'b0;
            pair_value <= '0;
            pair_timing <= '0;
            pair_noise <= '0;
        end else begin
            pair_valid <= control_valid[7] && control_stage[7] == LAST_STAGE && !occasion_start;
            pair_first <= control_count[7] == '0;
            pair_last <= control_count[7] == LAST_COUNT;
            for (int butterfly = 0; butterfly < BUTTERFLIES; butterfly++) begin
                if (better(output_word[2 * butterfly][31:16], output_timing[2 * butterfly],
                           output_word[2 * butterfly + 1][31:16], output_timing[2 * butterfly + 1])) begin
                    pair_value[butterfly] <= output_word[2 * butterfly][31:16];
                    pair_timing[butterfly] <= output_timing[2 * butterfly];
                end else begin
                    pair_value[butterfly] <= output_word[2 * butterfly + 1][31:16];
                    pair_timing[butterfly] <= output_timing[2 * butterfly + 1];
                end
            end
            for (int operand = 0; operand < OPERANDS; operand++) begin
                pair_noise[operand] <= magnitude(output_word[operand][31:16]) + magnitude(output_word[operand][15:0]);
            end
        end
    end

    // one winner per cycle, and the noise of the cycle with each butterfly's two words added first
    always_comb begin
        cycle_value_next = pair_value[0];
        cycle_timing_next = pair_timing[0];
        cycle_noise_next = 19'(18'(pair_noise[0]) + 18'(pair_noise[1]));
        for (int butterfly = 1; butterfly < BUTTERFLIES; butterfly++) begin
            if (better(pair_value[butterfly], pair_timing[butterfly], cycle_value_next, cycle_timing_next)) begin
                cycle_value_next = pair_value[butterfly];
                cycle_timing_next = pair_timing[butterfly];
            end
            cycle_noise_next = cycle_noise_next
                             + 19'(18'(pair_noise[2 * butterfly]) + 18'(pair_noise[2 * butterfly + 1]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_valid <= 1'b0;
            cycle_first <= 1'b0;
            cycle_last <= 1'b0;
            cycle_value <= '0;
            cycle_timing <= '0;
            cycle_noise <= '0;
        end else begin
            cycle_valid <= pair_valid && !occasion_start;
            cycle_first <= pair_first;
            cycle_last <= pair_last;
            cycle_value <= cycle_value_next;
            cycle_timing <= cycle_timing_next;
            cycle_noise <= cycle_noise_next;
        end
    end

    // candidate details follow the last stage
    always_ff @(posedge candidate_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_sector <= '0;
            peak_candidate <= '0;
            peak_exponent <= '0;
            peak_any <= 1'b0;
        end else if (issue_now && issue_stage == LAST_STAGE && issue_count == '0) begin
            peak_sector <= transform_sector;
            peak_candidate <= transform_candidate;
            peak_exponent <= transform_exponent;
            peak_any <= transform_any;
        end
    end

    // Running peak and noise sum, held until the result register is free. The noise sum restarts
    // when the result register takes it, so the first output of a candidate needs no clear in front
    // of the adder. The next candidate's last stage is issued only after that.
    petalite_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (cycle_valid),
        .test_enable (test_enable),
        .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_value <= '0;
            best_timing <= '0;
        end else if (!occasion_start && (cycle_first || better(cycle_value, cycle_timing, best_value, best_timing))) begin
            best_value <= cycle_value;
            best_timing <= cycle_timing;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_sum <= '0;
            peak_final <= 1'b0;
        end else if (occasion_start) begin
            noise_sum <= '0;
            peak_final <= 1'b0;
        end else if (cycle_valid) begin
            noise_sum <= noise_sum + 24'(cycle_noise);
            peak_final <= cycle_last;
        end else if (!result_valid) begin
            noise_sum <= '0;
            peak_final <= 1'b0;
        end
    end

    // result register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else if (occasion_start) begin
            result_valid <= 1'b0;
        end else if (peak_final && !result_valid) begin
            result_valid <= 1'b1;
        end else if (result_ready) begin
            result_valid <= 1'b0;
        end
    end

    petalite_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (peak_final && !result_valid && !occasion_start),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_sector <= '0;
            result_candidate <= '0;
            result_timing <= '0;
            result_peak <= '0;
            result_noise <= '0;
            result_exponent <= '0;
            result_any <= 1'b0;
        end else begin
            result_sector <= peak_sector;
            result_candidate <= peak_candidate;
            result_timing <= best_timing;
            result_peak <= best_value;
            result_noise <= noise_sum[23:7];
            result_exponent <= peak_exponent;
            result_any <= peak_any;
        end
    end

endmodule
