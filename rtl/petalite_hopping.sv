// Hopping offset generator

module petalite_hopping (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,
    input  logic       occasion_start,
    input  logic [8:0] cell_id,
    output logic       ready,
    input  logic       advance,
    input  logic [1:0] sector,
    input  logic [8:0] job,
    output logic [3:0] offset_previous,
    output logic [3:0] offset_current
);

    localparam int STEPS_PER_CYCLE = 10;
    localparam int WARMUP_CYCLES = 160;

    logic [2:0][30:0] first_state;
    logic [2:0][30:0] second_state;
    logic [2:0][3:0]  last_offset;
    logic [2:0]       state_clk;
    logic [2:0]       state_load;

    logic       init_pending;
    logic       warmup;
    logic [7:0] warmup_count;
    logic       warmup_last;
    logic       warmup_finish;
    logic       warmup_clk;
    logic       offset_clk;
    logic       pair_clk;

    logic [1:0]  step_sector;
    logic [30:0] step_first;
    logic [30:0] step_second;
    logic [30:0] next_first;
    logic [30:0] next_second;
    logic [8:0]  sequence_bits;
    logic [5:0]  folded;
    logic [5:0]  reduced_44;
    logic [5:0]  reduced_22;
    logic [3:0]  remainder_11;
    logic [3:0]  remainder;
    logic [4:0]  offset_sum;
    logic [3:0]  next_offset;

    logic [6:0] repetition;
    logic       boundary;
    logic       sector_step;
    logic       finish_pending;
    logic       finish_boundary;
    logic [1:0] finish_sector;
    logic [6:0] finish_repetition;

    // sequence warm-up after an occasion start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_pending <= 1'b0;
            warmup <= 1'b0;
            warmup_finish <= 1'b0;
            ready <= 1'b0;
        end else if (occasion_start) begin
            init_pending <= 1'b1;
            warmup <= 1'b0;
            warmup_finish <= 1'b0;
            ready <= 1'b0;
        end else if (init_pending) begin
            init_pending <= 1'b0;
            warmup <= 1'b1;
        end else if (warmup) begin
            if (warmup_last) begin
                warmup <= 1'b0;
                warmup_finish <= 1'b1;
            end
        end else if (warmup_finish) begin
            warmup_finish <= 1'b0;
            ready <= 1'b1;
        end
    end

    assign warmup_last = (warmup_count == 8'(WARMUP_CYCLES));

    // Clock the warm-up count only while it is cleared or counts. The enable keeps the
    // initialization ahead of the warm-up, as the sequence above does.
    petalite_clock_gate u_warmup_gate (
        .clk         (clk),
        .enable      (occasion_start | (warmup & ~init_pending)),
        .test_enable (test_enable),
        .gated_clk   (warmup_clk)
    );

    always_ff @(posedge warmup_clk or negedge rst_n) begin
        if (!rst_n) begin
            warmup_count <= '0;
        end else if (occasion_start) begin
            warmup_count <= '0;
        end else begin
            warmup_count <= warmup_count + 8'd1;
        end
    end

    // one shared stepper, fed by sector 0 during the warm-up
    assign repetition = job[8:2];
    assign boundary = (job[1:0] == 2'd0);
    assign sector_step = advance & boundary;
    assign step_sector = warmup ? 2'd0 : sector;
    assign step_first = first_state[step_sector];
    assign step_second = second_state[step_sector];

    // advance both shift registers by ten positions
    always_comb begin
        next_first = step_first >> STEPS_PER_CYCLE;
        next_second = step_second >> STEPS_PER_CYCLE;
        for (int k = 0; k < STEPS_PER_CYCLE; k++) begin
            next_first[31 - STEPS_PER_CYCLE + k] = step_first[k + 3] ^ step_first[k];
            next_second[31 - STEPS_PER_CYCLE + k] = step_second[k + 3] ^ step_second[k + 2]
                                                  ^ step_second[k + 1] ^ step_second[k];
        end
    end

    // skip c(10t), weight c(10t+1) .. c(10t+9)
    assign sequence_bits = step_first[9:1] ^ step_second[9:1];

    // reduce modulo 11 using 32 = -1 (mod 11)
    assign folded = {1'b0, sequence_bits[4:0]} + 6'd22 - {2'b00, sequence_bits[8:5]};
    assign reduced_44 = (folded >= 6'd44) ? folded - 6'd44 : folded;
    assign reduced_22 = (reduced_44 >= 6'd22) ? reduced_44 - 6'd22 : reduced_44;
    assign remainder_11 = (reduced_22 >= 6'd11) ? 4'(reduced_22 - 6'd11) : reduced_22[3:0];

    // finish f(t) in the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= '0;
            finish_pending <= 1'b0;
            finish_boundary <= 1'b0;
            finish_sector <= '0;
            finish_repetition <= '0;
        end else begin
            remainder <= remainder_11;
            finish_pending <= advance;
            finish_boundary <= boundary;
            finish_sector <= sector;
            finish_repetition <= repetition;
        end
    end

    // f(-1) = 0 at the end of the warm-up, since the offsets are still clear
    assign offset_sum = {1'b0, last_offset[finish_sector]} + {1'b0, remainder} + 5'd1;
    assign next_offset = (offset_sum >= 5'd12) ? 4'(offset_sum - 5'd12) : offset_sum[3:0];

    // clock the offsets only when one of the sectors takes a new one
    petalite_clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (init_pending | warmup_finish | (finish_pending & finish_boundary)),
        .test_enable (test_enable),
        .gated_clk   (offset_clk)
    );

    // per-sector sequence state
    for (genvar s = 0; s < 3; s++) begin : g_sector
        assign state_load[s] = init_pending | warmup | (sector_step & (sector == 2'(s)));

        petalite_clock_gate u_gate (
            .clk         (clk),
            .enable      (state_load[s]),
            .test_enable (test_enable),
            .gated_clk   (state_clk[s])
        );

        logic [30:0] first_register;
        logic [30:0] second_register;
        logic [3:0]  offset_register;

        always_ff @(posedge state_clk[s] or negedge rst_n) begin
            if (!rst_n) begin
                first_register <= '0;
                second_register <= '0;
            end else if (init_pending) begin
                first_register <= 31'd1;
                second_register <= {22'd0, cell_id};
            end else begin
                first_register <= next_first;
                second_register <= next_second;
            end
        end

        always_ff @(posedge offset_clk or negedge rst_n) begin
            if (!rst_n) begin
                offset_register <= '0;
            end else if (init_pending) begin
                offset_register <= '0;
            end else if (warmup_finish || (finish_pending && finish_boundary && (finish_sector == 2'(s)))) begin
                offset_register <= next_offset;
            end
        end

        assign first_state[s] = first_register;
        assign second_state[s] = second_register;
        assign last_offset[s] = offset_register;
    end

    // offsets of the two groups of a pair, zero in repetition 0
    petalite_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (finish_pending),
        .test_enable (test_enable),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_previous <= '0;
            offset_current <= '0;
        end else if (finish_boundary) begin
            offset_previous <= (finish_repetition == 7'd1) ? 4'd0 : last_offset[finish_sector];
            offset_current <= next_offset;
        end else begin
            offset_previous <= (finish_repetition == 7'd0) ? 4'd0 : last_offset[finish_sector];
            offset_current <= (finish_repetition == 7'd0) ? 4'd0 : last_offset[finish_sector];
        end
    end

endmodule
