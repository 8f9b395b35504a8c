// Hop-difference accumulator

module petalite_hop_accumulator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             occasion_start,
    input  logic [2:0]       log2_repetitions,
    input  logic [4:0]       product_shift,
    input  logic [8:0]       cell_id,
    input  logic [2:0]       job_request,
    output logic [2:0]       job_done,
    input  logic [2:0][47:0] flags_previous,
    input  logic [2:0][47:0] flags_current,
    output logic             pair_read_valid,
    output logic [1:0]       pair_read_sector,
    output logic [8:0]       pair_read_address_previous,
    output logic [8:0]       pair_read_address_current,
    input  logic             pair_read_data_valid,
    input  logic [31:0]      pair_read_data_previous,
    input  logic [31:0]      pair_read_data_current,
    output logic [2:0][6:0]  final_candidates,
    input  logic             bin_request_valid,
    output logic             bin_request_ready,
    input  logic [1:0]       bin_request_sector,
    input  logic [5:0]       bin_request_candidate,
    input  logic [3:0]       bin_request_distance,
    output logic             bin_response_valid,
    output logic [26:0]      bin_response_real,
    output logic [26:0]      bin_response_imag,
    output logic [9:0]       bin_response_count
);

    localparam int PRODUCT_ROWS = 34;

    // A signed 16 x 16 product is the sum of its 16 partial-product rows, sign-bit terms inverted,
    // plus 2^16 - 2^31, so the real part carries that offset twice (modulo 2^34). Inverting every
    // row of a product negates it less (2^16 - 1)^2 and its offset, so the imaginary part, one
    // product less the other, is its rows less (2^16 - 1)^2.
    localparam logic [33:0] REAL_OFFSET = 34'h3_0002_0000;
    localparam logic [33:0] IMAG_OFFSET = 34'h3_0001_ffff;

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        PREPARE,
        RUN,
        REST
    } job_state_t;

    // bank, local candidate and distance to bin address
    function automatic logic [8:0] bin_address(input logic [1:0] sector, input logic [3:0] local_candidate,
                                               input logic [3:0] distance);
        bin_address = 9'(sector) * 9'd132 + 9'(local_candidate) * 9'd11 + 9'(distance) - 9'd1;
    endfunction

    // hopping-set position of a candidate in group phase 0..3 of a repetition
    function automatic logic [3:0] hop_position(input logic [3:0] local_candidate, input logic [3:0] offset,
                                                input logic [1:0] phase);
        logic [4:0] start_sum;
        logic [3:0] start;
        logic [3:0] flipped;
        start_sum = {1'b0, local_candidate} + {1'b0, offset};
        start = (start_sum >= 5'd12) ? 4'(start_sum - 5'd12) : start_sum[3:0];
        flipped = {start[3:1], ~start[0]};
        case (phase)
            2'd0: hop_position = start;
            2'd1: hop_position = flipped;
            2'd2: hop_position = (flipped < 4'd6) ? flipped + 4'd6 : flipped - 4'd6;
            default: hop_position = (start < 4'd6) ? start + 4'd6 : start - 4'd6;
        endcase
    endfunction

    // rows of a signed product, sign-bit terms inverted
    function automatic logic [15:0][33:0] product_rows(input logic [15:0] multiplicand, input logic [15:0] multiplier,
                                                       input logic invert);
        logic [15:0] bits;
        for (int j = 0; j < 16; j++) begin
            bits = multiplicand & {16{multiplier[j]}};
            if (j == 15) begin
                bits[14:0] = ~bits[14:0];
            end else begin
                bits[15] = ~bits[15];
            end
            product_rows[j] = 34'(bits ^ {16{invert}}) << j;
        end
    endfunction

    // reduce rows to a sum and a carry row with full adders
    function automatic logic [1:0][33:0] carry_save(input logic [PRODUCT_ROWS-1:0][33:0] rows);
        logic [PRODUCT_ROWS-1:0][33:0] level;
        logic [PRODUCT_ROWS-1:0][33:0] next;
        int count;
        int kept;
        level = rows;
        count = PRODUCT_ROWS;
        while (count > 2) begin
            next = '0;
            kept = 0;
            for (int k = 0; k + 2 < count; k += 3) begin
                next[kept] = level[k] ^ level[k + 1] ^ level[k + 2];
                next[kept + 1] = ((level[k] & level[k + 1]) | (level[k] & level[k + 2])
                                | (level[k + 1] & level[k + 2])) << 1;
                kept += 2;
            end
            for (int k = (count / 3) * 3; k < count; k++) begin
                next[kept] = level[k];
                kept++;
            end
            level = next;
            count = kept;
        end
        carry_save = level[1:0];
    endfunction

    // bin clear sweep
    logic       sweep_active;
    logic [8:0] sweep_address;
    logic       sweep_clk;

    // hopping offsets
    logic       hopping_ready;
    logic [3:0] offset_previous;
    logic [3:0] offset_current;

    // job control
    job_state_t      job_state;
    logic [2:0][8:0] job_count;
    logic [1:0]      job_sector;
    logic [8:0]      job_number;
    logic            job_final;
    logic [2:0]      rest_count;
    logic [1:0]      request_sector;
    logic [8:0]      last_job_number;
    logic            jobs_allowed;
    logic            job_start;
    logic            job_clk;

    // candidate evaluation
    logic       eval_valid;
    logic [1:0] eval_bank;
    logic [3:0] eval_local;
    logic [1:0] phase_previous;
    logic [1:0] phase_current;
    logic [3:0] position_previous;
    logic [3:0] position_current;
    logic [5:0] eval_tone_previous;
    logic [5:0] eval_tone_current;
    logic signed [4:0] eval_hop;
    logic [3:0] eval_distance;
    logic       eval_keep;

    // candidate issue
    logic       cand_valid;
    logic [1:0] cand_bank;
    logic [5:0] cand_tone_previous;
    logic [5:0] cand_tone_current;
    logic [8:0] cand_address;
    logic       cand_falling;
    logic       cand_keep;
    logic       cand_last;
    logic [1:0] antenna;
    logic       issue_stall;
    logic       issue_update;
    logic       issue_marker;
    logic       cand_finish;
    logic       cand_load;
    logic       cand_clk;
    logic [2:0] buffer_antenna_previous;
    logic [2:0] buffer_antenna_current;

    // slot pipeline: read data arrives in slot 3, the bank reads in slot 7, takes the product in
    // slot 8 and writes in slot 9
    logic [7:0]      slot_update;
    logic [7:0][1:0] slot_bank;
    logic [7:0][8:0] slot_address;
    logic [3:0]      slot_falling;
    logic [3:0]      slot_end;
    logic [8:0]      slot_first;
    logic [9:0]      slot_final;
    logic [9:0][1:0] slot_sector;
    logic            bank_hole;
    logic            final_clk;

    // products
    logic [4:0]                shift_amount;
    logic [33:0]               round_constant;
    logic                      operand_load;
    logic                      operand_clk;
    logic [31:0]               operand_previous;
    logic [31:0]               operand_current;
    logic [PRODUCT_ROWS-1:0][33:0] real_rows;
    logic [PRODUCT_ROWS-1:0][33:0] imag_rows;
    logic [1:0][33:0]          real_pair;
    logic [1:0][33:0]          imag_pair;
    logic                      tree_clk;
    logic [33:0]               real_save;
    logic [33:0]               real_carry;
    logic [33:0]               imag_save;
    logic [33:0]               imag_carry;
    logic                      low_clk;
    logic [17:0]               real_low;
    logic [17:0]               imag_low;
    logic [16:0]               real_save_upper;
    logic [16:0]               real_carry_upper;
    logic [16:0]               imag_save_upper;
    logic [16:0]               imag_carry_upper;
    logic                      rounded_clk;
    logic signed [33:0]        rounded_real;
    logic signed [33:0]        rounded_imag;
    logic                      shifted_clk;
    logic signed [33:0]        shifted_real;
    logic signed [33:0]        shifted_imag;
    logic                      real_fits;
    logic                      imag_fits;
    logic [26:0]               update_real;
    logic [26:0]               update_imag;

    // search reads
    logic       hold_valid;
    logic [1:0] hold_bank;
    logic [8:0] hold_address;
    logic       hold_clk;
    logic       search_grant;
    logic       search_blocked;
    logic [1:0] request_bank;
    logic [3:0] request_local;
    logic       response_pending;
    logic [1:0] response_pending_bank;
    logic [1:0] response_bank;

    // banks
    logic [3:0]       bank_update;
    logic [3:0]       bank_search;
    logic [3:0][26:0] bank_real;
    logic [3:0][26:0] bank_imag;
    logic [3:0][9:0]  bank_count;

    // clear every bin after an occasion start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
        end else if (occasion_start) begin
            sweep_active <= 1'b1;
        end else if (sweep_active && sweep_address == 9'd511) begin
            sweep_active <= 1'b0;
        end
    end

    petalite_clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (occasion_start | sweep_active),
        .test_enable (test_enable),
        .gated_clk   (sweep_clk)
    );

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address <= '0;
        end else if (occasion_start) begin
            sweep_address <= '0;
        end else begin
            sweep_address <= sweep_address + 9'd1;
        end
    end

    // offsets are ready two cycles after the setup cycle
    petalite_hopping u_hopping (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_enable     (test_enable),
        .occasion_start  (occasion_start),
        .cell_id         (cell_id),
        .ready           (hopping_ready),
        .advance         (job_state == SETUP),
        .sector          (job_sector),
        .job             (job_number),
        .offset_previous (offset_previous),
        .offset_current  (offset_current)
    );

    // pick the lowest requesting sector
    always_comb begin
        request_sector = 2'd2;
        if (job_request[1]) begin
            request_sector = 2'd1;
        end
        if (job_request[0]) begin
            request_sector = 2'd0;
        end
    end

    assign jobs_allowed = hopping_ready & ~sweep_active;
    assign last_job_number = 9'((11'd4 << log2_repetitions) - 11'd1);

    // The rest state keeps the finished sector out of arbitration until its request has fallen.
    assign job_start = (job_state == IDLE) && jobs_allowed && (job_request != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_state <= IDLE;
            job_final <= 1'b0;
            rest_count <= '0;
        end else if (occasion_start) begin
            job_state <= IDLE;
        end else begin
            case (job_state)
                IDLE: begin
                    if (job_start) begin
                        job_state <= SETUP;
                    end
                end
                SETUP: begin
                    job_state <= PREPARE;
                    job_final <= (job_number == last_job_number);
                end
                PREPARE: begin
                    job_state <= RUN;
                end
                RUN: begin
                    if (cand_finish && cand_last) begin
                        job_state <= REST;
                        rest_count <= 3'd7;
                    end
                end
                default: begin
                    rest_count <= rest_count - 3'd1;
                    if (rest_count == 3'd0) begin
                        job_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // count and pick jobs only at an occasion start or a job start
    petalite_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (occasion_start | job_start),
        .test_enable (test_enable),
        .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            job_count <= '0;
            job_sector <= '0;
            job_number <= '0;
        end else if (occasion_start) begin
            job_count <= '0;
        end else begin
            job_sector <= request_sector;
            job_number <= job_count[request_sector] + 9'd1;
            job_count[request_sector] <= job_count[request_sector] + 9'd1;
        end
    end

    // evaluate the next candidate
    assign phase_previous = job_number[1:0] - 2'd1;
    assign phase_current = job_number[1:0];
    assign position_previous = hop_position(eval_local, offset_previous, phase_previous);
    assign position_current = hop_position(eval_local, offset_current, phase_current);
    assign eval_tone_previous = 6'(eval_bank) * 6'd12 + 6'(position_previous);
    assign eval_tone_current = 6'(eval_bank) * 6'd12 + 6'(position_current);
    assign eval_hop = signed'({1'b0, position_current}) - signed'({1'b0, position_previous});
    assign eval_distance = eval_hop[4] ? 4'(-eval_hop) : eval_hop[3:0];
    assign eval_keep = (eval_hop != 5'sd0)
                     & ~flags_previous[job_sector][eval_tone_previous]
                     & ~flags_current[job_sector][eval_tone_current];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_valid <= 1'b0;
            eval_bank <= '0;
            eval_local <= '0;
        end else if (occasion_start) begin
            eval_valid <= 1'b0;
        end else if (job_state == PREPARE) begin
            eval_valid <= 1'b1;
            eval_bank <= '0;
            eval_local <= '0;
        end else if (cand_load) begin
            if (eval_local == 4'd11) begin
                eval_local <= '0;
                eval_bank <= eval_bank + 2'd1;
                if (eval_bank == 2'd3) begin
                    eval_valid <= 1'b0;
                end
            end else begin
                eval_local <= eval_local + 4'd1;
            end
        end
    end

    // A blocked search read gets a free bank slot by holding back one issue when no slot in
    // flight leaves its bank free.
    always_comb begin
        bank_hole = 1'b0;
        for (int i = 0; i < 7; i++) begin
            if (!slot_update[i] || (slot_bank[i] != hold_bank)) begin
                bank_hole = 1'b1;
            end
        end
    end

    assign issue_stall = search_blocked & (hold_bank == cand_bank) & ~bank_hole;
    assign issue_update = cand_valid & cand_keep & ~issue_stall;
    assign issue_marker = cand_valid & ~cand_keep;
    assign cand_finish = issue_marker | (issue_update & (antenna == 2'd3));
    assign cand_load = eval_valid & (~cand_valid | cand_finish);

    // hold one candidate while its antennas issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            antenna <= '0;
        end else if (occasion_start) begin
            cand_valid <= 1'b0;
            antenna <= '0;
        end else begin
            if (cand_load) begin
                cand_valid <= 1'b1;
            end else if (cand_finish) begin
                cand_valid <= 1'b0;
            end
            if (issue_update) begin
                antenna <= antenna + 2'd1;
            end
        end
    end

    // A candidate loads only while candidates are evaluated, which keeps the issue logic off
    // the gate's enable.
    petalite_clock_gate u_candidate_gate (
        .clk         (clk),
        .enable      (eval_valid),
        .test_enable (test_enable),
        .gated_clk   (cand_clk)
    );

    always_ff @(posedge cand_clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_bank <= '0;
            cand_tone_previous <= '0;
            cand_tone_current <= '0;
            cand_address <= '0;
            cand_falling <= 1'b0;
            cand_keep <= 1'b0;
            cand_last <= 1'b0;
        end else if (cand_load && !occasion_start) begin
            cand_bank <= eval_bank;
            cand_tone_previous <= eval_tone_previous;
            cand_tone_current <= eval_tone_current;
            cand_address <= bin_address(job_sector, eval_local, eval_distance);
            cand_falling <= eval_hop[4];
            cand_keep <= eval_keep;
            cand_last <= (eval_bank == 2'd3) && (eval_local == 4'd11);
        end
    end

    // pair reads, older group in the other buffer
    assign buffer_antenna_previous = {~job_number[0], antenna};
    assign buffer_antenna_current = {job_number[0], antenna};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_read_valid <= 1'b0;
            pair_read_sector <= '0;
            pair_read_address_previous <= '0;
            pair_read_address_current <= '0;
        end else begin
            pair_read_valid <= issue_update & ~occasion_start;
            pair_read_sector <= job_sector;
            pair_read_address_previous <= 9'(buffer_antenna_previous) * 9'd48 + 9'(cand_tone_previous);
            pair_read_address_current <= 9'(buffer_antenna_current) * 9'd48 + 9'(cand_tone_current);
        end
    end

    // carry each slot to the read, data and write stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_update <= '0;
            slot_bank <= '0;
            slot_address <= '0;
            slot_falling <= '0;
            slot_end <= '0;
        end else if (occasion_start) begin
            slot_update <= '0;
            slot_end <= '0;
        end else begin
            slot_update <= {slot_update[6:4], slot_update[3] & pair_read_data_valid, slot_update[2:0], issue_update};
            slot_bank <= {slot_bank[6:0], cand_bank};
            slot_address <= {slot_address[6:0], cand_address};
            slot_falling <= {slot_falling[2:0], cand_falling};
            slot_end <= {slot_end[2:0], cand_finish & cand_last};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_first <= '0;
            slot_final <= '0;
            slot_sector <= '0;
        end else if (occasion_start) begin
            slot_final <= '0;
        end else begin
            slot_first <= {slot_first[7:0], antenna == 2'd0};
            slot_final <= {slot_final[8:0], cand_finish & job_final};
            slot_sector <= {slot_sector[8:0], job_sector};
        end
    end

    // release the tone history once the last read data is in
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_done <= '0;
        end else if (occasion_start) begin
            job_done <= '0;
        end else begin
            for (int s = 0; s < 3; s++) begin
                job_done[s] <= slot_end[3] & (slot_sector[3] == 2'(s));
            end
        end
    end

    // a candidate is final once its last bin write has taken place
    petalite_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (occasion_start | slot_final[9]),
        .test_enable (test_enable),
        .gated_clk   (final_clk)
    );

    always_ff @(posedge final_clk or negedge rst_n) begin
        if (!rst_n) begin
            final_candidates <= '0;
        end else if (occasion_start) begin
            final_candidates <= '0;
        end else begin
            final_candidates[slot_sector[9]] <= final_candidates[slot_sector[9]] + 7'd1;
        end
    end

    // Take the operands from flip-flops. A falling hop swaps the two words, which conjugates the
    // imaginary part and leaves the real part as it is.
    assign operand_load = slot_update[3] & pair_read_data_valid;

    petalite_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_previous <= '0;
            operand_current <= '0;
        end else if (slot_falling[3]) begin
            operand_previous <= pair_read_data_current;
            operand_current <= pair_read_data_previous;
        end else begin
            operand_previous <= pair_read_data_previous;
            operand_current <= pair_read_data_current;
        end
    end

    // local copy of the shift, static during an occasion
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_amount <= '0;
        end else begin
            shift_amount <= product_shift;
        end
    end

    assign round_constant = (shift_amount == 5'd0) ? 34'd0 : (34'd1 << (shift_amount - 5'd1));

    // partial products of both terms and the rounding constant, reduced to two rows
    always_comb begin
        real_rows[15:0] = product_rows(operand_current[31:16], operand_previous[31:16], 1'b0);
        real_rows[31:16] = product_rows(operand_current[15:0], operand_previous[15:0], 1'b0);
        real_rows[32] = REAL_OFFSET;
        real_rows[33] = round_constant;
        imag_rows[15:0] = product_rows(operand_current[15:0], operand_previous[31:16], 1'b0);
        imag_rows[31:16] = product_rows(operand_current[31:16], operand_previous[15:0], 1'b1);
        imag_rows[32] = IMAG_OFFSET;
        imag_rows[33] = round_constant;
    end

    assign real_pair = carry_save(real_rows);
    assign imag_pair = carry_save(imag_rows);

    petalite_clock_gate u_tree_gate (
        .clk         (clk),
        .enable      (slot_update[4]),
        .test_enable (test_enable),
        .gated_clk   (tree_clk)
    );

    always_ff @(posedge tree_clk or negedge rst_n) begin
        if (!rst_n) begin
            real_save <= '0;
            real_carry <= '0;
            imag_save <= '0;
            imag_carry <= '0;
        end else begin
            real_save <= real_pair[0];
            real_carry <= real_pair[1];
            imag_save <= imag_pair[0];
            imag_carry <= imag_pair[1];
        end
    end

    // add the two rows, the rounding constant included, lower half first
    petalite_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (slot_update[5]),
        .test_enable (test_enable),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            real_low <= '0;
            imag_low <= '0;
            real_save_upper <= '0;
            real_carry_upper <= '0;
            imag_save_upper <= '0;
            imag_carry_upper <= '0;
        end else begin
            real_low <= {1'b0, real_save[16:0]} + {1'b0, real_carry[16:0]};
            imag_low <= {1'b0, imag_save[16:0]} + {1'b0, imag_carry[16:0]};
            real_save_upper <= real_save[33:17];
            real_carry_upper <= real_carry[33:17];
            imag_save_upper <= imag_save[33:17];
            imag_carry_upper <= imag_carry[33:17];
        end
    end

    petalite_clock_gate u_rounded_gate (
        .clk         (clk),
        .enable      (slot_update[6]),
        .test_enable (test_enable),
        .gated_clk   (rounded_clk)
    );

    always_ff @(posedge rounded_clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_real <= '0;
            rounded_imag <= '0;
        end else begin
            rounded_real <= {real_save_upper + real_carry_upper + 17'(real_low[17]), real_low[16:0]};
            rounded_imag <= {imag_save_upper + imag_carry_upper + 17'(imag_low[17]), imag_low[16:0]};
        end
    end

    // shift
    petalite_clock_gate u_shifted_gate (
        .clk         (clk),
        .enable      (slot_update[7]),
        .test_enable (test_enable),
        .gated_clk   (shifted_clk)
    );

    always_ff @(posedge shifted_clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_real <= '0;
            shifted_imag <= '0;
        end else begin
            shifted_real <= rounded_real >>> shift_amount;
            shifted_imag <= rounded_imag >>> shift_amount;
        end
    end

    // saturate on the way to the bank's product register
    assign real_fits = (shifted_real[33:26] == {8{shifted_real[33]}});
    assign imag_fits = (shifted_imag[33:26] == {8{shifted_imag[33]}});
    assign update_real = real_fits ? shifted_real[26:0] : {shifted_real[33], {26{~shifted_real[33]}}};
    assign update_imag = imag_fits ? shifted_imag[26:0] : {shifted_imag[33], {26{~shifted_imag[33]}}};

    // search request register
    always_comb begin
        request_bank = 2'd0;
        if (bin_request_candidate >= 6'd12) begin
            request_bank = 2'd1;
        end
        if (bin_request_candidate >= 6'd24) begin
            request_bank = 2'd2;
        end
        if (bin_request_candidate >= 6'd36) begin
            request_bank = 2'd3;
        end
    end

    assign request_local = 4'(bin_request_candidate - 6'(request_bank) * 6'd12);
    assign search_grant = hold_valid & ~sweep_active & ~(slot_update[7] & (slot_bank[7] == hold_bank));
    assign search_blocked = hold_valid & ~search_grant;
    assign bin_request_ready = ~hold_valid | search_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (occasion_start) begin
            hold_valid <= 1'b0;
        end else if (bin_request_valid && bin_request_ready) begin
            hold_valid <= 1'b1;
        end else if (search_grant) begin
            hold_valid <= 1'b0;
        end
    end

    petalite_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (bin_request_valid && bin_request_ready && !occasion_start),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_bank <= '0;
            hold_address <= '0;
        end else begin
            hold_bank <= request_bank;
            hold_address <= bin_address(bin_request_sector, request_local, bin_request_distance);
        end
    end

    // responses two cycles after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_pending <= 1'b0;
            response_pending_bank <= '0;
            bin_response_valid <= 1'b0;
            response_bank <= '0;
        end else if (occasion_start) begin
            response_pending <= 1'b0;
            bin_response_valid <= 1'b0;
        end else begin
            response_pending <= search_grant;
            response_pending_bank <= hold_bank;
            bin_response_valid <= response_pending;
            response_bank <= response_pending_bank;
        end
    end

    assign bin_response_real = bank_real[response_bank];
    assign bin_response_imag = bank_imag[response_bank];
    assign bin_response_count = bank_count[response_bank];

    // bin banks, one per hopping set
    for (genvar k = 0; k < 4; k++) begin : g_bank
        assign bank_update[k] = slot_update[7] & (slot_bank[7] == 2'(k));
        assign bank_search[k] = search_grant & (hold_bank == 2'(k));

        petalite_accumulator_bank u_bank (
            .clk              (clk),
            .rst_n            (rst_n),
            .test_enable      (test_enable),
            .flush            (occasion_start),
            .clear_valid      (sweep_active),
            .clear_address    (sweep_address),
            .update_valid     (bank_update[k]),
            .update_address   (slot_address[7]),
            .update_real      (update_real),
            .update_imag      (update_imag),
            .update_increment (slot_first[8]),
            .search_valid     (bank_search[k]),
            .search_address   (hold_address),
            .bin_real         (bank_real[k]),
            .bin_imag         (bank_imag[k]),
            .bin_count        (bank_count[k])
        );
    end

endmodule
