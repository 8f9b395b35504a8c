// Search bin fetch and normalization

module petalite_bin_normalizer (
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
    output logic               bins_ready,
    output logic        [1:0]  bins_sector,
    output logic        [5:0]  bins_candidate,
    output logic        [4:0]  bins_exponent,
    output logic        [4:0]  bins_shift,
    output logic               bins_any,
    input  logic               bins_release,
    input  logic               bins_advance,
    output logic signed [26:0] head_real,
    output logic signed [26:0] head_imag
);

    localparam int BINS = 11;

    logic                     requests_finished;
    logic                     response_expected;
    logic                     request_accepted;
    logic                     response_accepted;
    logic                     request_issue;
    logic [6:0]               final_count;
    logic                     walk_enable;
    logic                     walk_clock;
    logic                     buffer_valid;
    logic signed [26:0]       buffer_real;
    logic signed [26:0]       buffer_imag;
    logic [9:0]               buffer_count;
    logic                     buffer_clock;
    logic                     divider_ready;
    logic                     divider_start;
    logic                     quotient_restoring;
    logic                     quotient_valid;
    logic                     quotient_accept;
    logic signed [26:0]       quotient_real;
    logic signed [26:0]       quotient_imag;
    logic [26:0]              quotient_magnitude;
    logic                     quotient_nonzero;
    logic [3:0]               write_index;
    logic [26:0]              magnitude_bits;
    logic                     magnitude_clock;
    logic                     bins_clock;
    logic [BINS-1:0][26:0]    bin_real;
    logic [BINS-1:0][26:0]    bin_imag;
    logic [4:0]               magnitude_length;
    logic [4:0]               magnitude_length_next;
    logic [5:0]               total_length;

    // final bins of the requested sector
    always_comb begin
        case (bin_request_sector)
            2'd0: final_count = final_candidates[0];
            2'd1: final_count = final_candidates[1];
            default: final_count = final_candidates[2];
        endcase
    end

    // One request at a time, issued only while the response buffer is free or being emptied, so every
    // response finds room.
    assign request_accepted = bin_request_valid && bin_request_ready;
    assign response_accepted = bin_response_valid && response_expected;
    assign request_issue = !bin_request_valid && !response_expected && (!buffer_valid || divider_start)
                        && !requests_finished && final_count > {1'b0, bin_request_candidate};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_request_valid <= 1'b0;
            response_expected <= 1'b0;
        end else if (occasion_start) begin
            bin_request_valid <= 1'b0;
            response_expected <= 1'b0;
        end else begin
            if (request_issue) begin
                bin_request_valid <= 1'b1;
            end
            if (request_accepted) begin
                bin_request_valid <= 1'b0;
                response_expected <= 1'b1;
            end
            if (response_accepted) begin
                response_expected <= 1'b0;
            end
        end
    end

    // Clock the request walk and the bin bookkeeping only when one of them moves. The enable
    // covers every load of both blocks, so each keeps its own conditions.
    assign walk_enable = occasion_start || request_accepted || bins_release || quotient_accept;

    petalite_clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (walk_enable),
        .test_enable (test_enable),
        .gated_clk   (walk_clock)
    );

    // walk sectors, candidates and distances
    always_ff @(posedge walk_clock or negedge rst_n) begin
        if (!rst_n) begin
            bin_request_sector <= '0;
            bin_request_candidate <= '0;
            bin_request_distance <= 4'd1;
            requests_finished <= 1'b0;
        end else if (occasion_start) begin
            bin_request_sector <= '0;
            bin_request_candidate <= '0;
            bin_request_distance <= 4'd1;
            requests_finished <= 1'b0;
        end else if (request_accepted) begin
            bin_request_distance <= 4'd1;
            if (bin_request_distance != 4'(BINS)) begin
                bin_request_distance <= bin_request_distance + 4'd1;
            end else if (bin_request_candidate != 6'd47) begin
                bin_request_candidate <= bin_request_candidate + 6'd1;
            end else begin
                bin_request_candidate <= '0;
                bin_request_sector <= bin_request_sector + 2'd1;
                requests_finished <= bin_request_sector == 2'd2;
            end
        end
    end

    // Responses that arrive with no request of this occasion outstanding are dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= 1'b0;
        end else if (occasion_start) begin
            buffer_valid <= 1'b0;
        end else if (response_accepted) begin
            buffer_valid <= 1'b1;
        end else if (divider_start) begin
            buffer_valid <= 1'b0;
        end
    end

    petalite_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (response_accepted && !occasion_start),
        .test_enable (test_enable),
        .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock or negedge rst_n) begin
        if (!rst_n) begin
            buffer_real <= '0;
            buffer_imag <= '0;
            buffer_count <= '0;
        end else begin
            buffer_real <= bin_response_real;
            buffer_imag <= bin_response_imag;
            buffer_count <= bin_response_count;
        end
    end

    // divide by the count
    assign divider_start = buffer_valid && divider_ready;

    petalite_bin_divider u_divider (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .clear          (occasion_start),
        .start          (divider_start),
        .real_sum       (buffer_real),
        .imag_sum       (buffer_imag),
        .count          (buffer_count),
        .ready          (divider_ready),
        .restore_enable (!bins_ready),
        .restoring      (quotient_restoring),
        .result_valid   (quotient_valid),
        .result_accept  (quotient_accept),
        .real_quotient  (quotient_real),
        .imag_quotient  (quotient_imag),
        .magnitude_bits (quotient_magnitude),
        .count_nonzero  (quotient_nonzero)
    );

    // The quotient waits in the divider until the transform has read the previous bins. Its
    // magnitudes are taken in the first cycle of the sign restore, two cycles before the accept.
    assign quotient_accept = quotient_valid && !bins_ready;

    always_ff @(posedge walk_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            bins_ready <= 1'b0;
            bins_sector <= '0;
            bins_candidate <= '0;
            bins_any <= 1'b0;
        end else if (occasion_start) begin
            write_index <= '0;
            bins_ready <= 1'b0;
            bins_sector <= '0;
            bins_candidate <= '0;
            bins_any <= 1'b0;
        end else if (bins_release) begin
            bins_ready <= 1'b0;
            bins_any <= 1'b0;
            if (bins_candidate != 6'd47) begin
                bins_candidate <= bins_candidate + 6'd1;
            end else begin
                bins_candidate <= '0;
                bins_sector <= bins_sector + 2'd1;
            end
        end else if (quotient_accept) begin
            bins_any <= bins_any || quotient_nonzero;
            write_index <= write_index + 4'd1;
            if (write_index == 4'(BINS - 1)) begin
                write_index <= '0;
                bins_ready <= 1'b1;
            end
        end
    end

    petalite_clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (occasion_start || bins_release || quotient_restoring),
        .test_enable (test_enable),
        .gated_clk   (magnitude_clock)
    );

    always_ff @(posedge magnitude_clock or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_bits <= '0;
        end else if (occasion_start || bins_release) begin
            magnitude_bits <= '0;
        end else begin
            magnitude_bits <= magnitude_bits | quotient_magnitude;
        end
    end

    // Normalized bins in a shift register: quotients enter at the tail in distance order, and the
    // first transform stage shifts them out of the head, distance 1 first. The two never overlap,
    // because filling waits for the release that follows the last shift.
    petalite_clock_gate u_gate (
        .clk         (clk),
        .enable      (quotient_accept || bins_advance),
        .test_enable (test_enable),
        .gated_clk   (bins_clock)
    );

    always_ff @(posedge bins_clock or negedge rst_n) begin
        if (!rst_n) begin
            bin_real <= '0;
            bin_imag <= '0;
        end else begin
            bin_real <= {quotient_real, bin_real[BINS-1:1]};
            bin_imag <= {quotient_imag, bin_imag[BINS-1:1]};
        end
    end

    assign head_real = bin_real[0];
    assign head_imag = bin_imag[0];

    // Common exponent from the bit length of the largest quotient. The length is registered, which
    // is in time because the last magnitudes arrive two cycles before the bins are ready.
    always_comb begin
        magnitude_length_next = '0;
        for (int position = 0; position < 27; position++) begin
            if (magnitude_bits[position]) begin
                magnitude_length_next = 5'(position + 1);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_length <= '0;
        end else begin
            magnitude_length <= magnitude_length_next;
        end
    end

    assign total_length = 6'(magnitude_length) + 6'(log2_repetitions);
    assign bins_exponent = (total_length > 6'd11) ? 5'(total_length - 6'd11) : 5'd0;
    assign bins_shift = bins_exponent + 5'd7 - 5'(log2_repetitions);

endmodule
