// Preamble detector and report queue

module petalite_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        occasion_start,
    input  logic [7:0]  detect_threshold,
    input  logic        result_valid,
    output logic        result_ready,
    input  logic [1:0]  result_sector,
    input  logic [5:0]  result_candidate,
    input  logic [6:0]  result_timing,
    input  logic [15:0] result_peak,
    input  logic [16:0] result_noise,
    input  logic [4:0]  result_exponent,
    input  logic        result_any,
    output logic        m_report_tvalid,
    input  logic        m_report_tready,
    output logic [31:0] m_report_tdata,
    output logic        report_transferred,
    output logic        occasion_complete
);

    localparam int DEPTH = 4;
    localparam logic [7:0] LAST_REPORT = 8'd143;

    logic                   push;
    logic                   pop;
    logic                   detected;
    logic [24:0]            threshold_product;
    logic                   product_current;
    logic [31:0]            report_word;
    logic [DEPTH-1:0]       entry_valid;
    logic [DEPTH-1:0]       shifted_valid;
    logic [DEPTH:0]         filled_below;
    logic [DEPTH-1:0]       push_here;
    logic [DEPTH-1:0]       entry_load;
    logic [DEPTH-1:0][31:0] entry_word;
    logic [DEPTH-1:0][31:0] entry_next;
    logic [2:0]             stale_count;
    logic [2:0]             remaining_count;
    logic [7:0]             report_count;
    logic                   count_clock;

    // Detection: P * 16 > T_d * N, with T_d in Q4.4. The product is registered to keep the multiply
    // and the compare in separate cycles. A result is taken only after it has been offered for a
    // cycle, because the result register holds still while it is valid and the product is then
    // current.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_product <= '0;
            product_current <= 1'b0;
        end else begin
            threshold_product <= 25'(detect_threshold) * 25'(result_noise);
            product_current <= result_valid && !push && !occasion_start;
        end
    end

    assign detected = result_any && result_noise != 17'd0 && {5'd0, result_peak, 4'd0} > threshold_product;
    assign report_word = {detected, result_sector, result_candidate, result_timing, result_exponent, result_peak[14:4]};

    // No result is taken in the occasion start cycle, so nothing of an old occasion enters afterwards.
    assign result_ready = product_current && !entry_valid[DEPTH - 1] && !occasion_start;
    assign push = result_valid && result_ready;
    assign pop = m_report_tvalid && m_report_tready;

    // The queue shifts towards entry 0, which drives the stream, and a new report fills the first free entry.
    always_comb begin
        shifted_valid = pop ? (entry_valid >> 1) : entry_valid;
        filled_below = {shifted_valid, 1'b1};
        for (int entry = 0; entry < DEPTH; entry++) begin
            push_here[entry] = push && !shifted_valid[entry] && filled_below[entry];
            if (entry == DEPTH - 1) begin
                entry_load[entry] = push_here[entry];
                entry_next[entry] = report_word;
            end else begin
                entry_load[entry] = push_here[entry] || (pop && entry_valid[entry + 1]);
                entry_next[entry] = push_here[entry] ? report_word : entry_word[entry + 1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= shifted_valid | push_here;
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_clock;
        logic [31:0] stored_word;

        petalite_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load[entry]),
            .test_enable (test_enable),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock or negedge rst_n) begin
            if (!rst_n) begin
                stored_word <= '0;
            end else begin
                stored_word <= entry_next[entry];
            end
        end

        assign entry_word[entry] = stored_word;
    end

    assign m_report_tvalid = entry_valid[0];
    assign m_report_tdata = entry_word[0];

    // Reports still queued at an occasion start belong to the old occasion. They are delivered but
    // not counted, and the count of the new occasion starts after them.
    always_comb begin
        remaining_count = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            remaining_count = remaining_count + 3'(shifted_valid[entry]);
        end
    end

    assign report_transferred = pop && stale_count == 3'd0;
    assign occasion_complete = report_transferred && report_count == LAST_REPORT;

    petalite_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (occasion_start | pop),
        .test_enable (test_enable),
        .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
        if (!rst_n) begin
            stale_count <= '0;
            report_count <= '0;
        end else if (occasion_start) begin
            stale_count <= remaining_count;
            report_count <= '0;
        end else begin
            if (pop && stale_count != 3'd0) begin
                stale_count <= stale_count - 3'd1;
            end
            if (report_transferred) begin
                report_count <= report_count + 8'd1;
            end
        end
    end

endmodule
