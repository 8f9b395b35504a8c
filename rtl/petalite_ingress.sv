// Sample ingress and symbol combining

module petalite_ingress (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             occasion_start,
    input  logic             s_sample_tvalid,
    output logic             s_sample_tready,
    input  logic [31:0]      s_sample_tdata,
    input  logic [12:0]      s_sample_tuser,
    input  logic [2:0]       log2_repetitions,
    input  logic [7:0]       interferer_threshold,
    output logic [2:0]       job_request,
    input  logic [2:0]       job_done,
    output logic [2:0][47:0] flags_previous,
    output logic [2:0][47:0] flags_current,
    input  logic             pair_read_valid,
    input  logic [1:0]       pair_read_sector,
    input  logic [8:0]       pair_read_address_previous,
    input  logic [8:0]       pair_read_address_current,
    output logic             pair_read_data_valid,
    output logic [31:0]      pair_read_data_previous,
    output logic [31:0]      pair_read_data_current,
    output logic [2:0]       tone_flagged
);

    localparam int SECTORS = 3;
    localparam logic [9:0] GROUP_LAST = 10'd959;

    // capture the stream at the pins, less the two bits the rounding never sees
    logic        pin_valid;
    logic        pin_ready;
    logic [29:0] pin_data;
    logic [12:0] pin_user;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
            pin_data <= '0;
            pin_user <= '0;
        end else begin
            pin_valid <= s_sample_tvalid;
            pin_ready <= s_sample_tready;
            pin_data <= {s_sample_tdata[31:17], s_sample_tdata[15:1]};
            pin_user <= s_sample_tuser;
        end
    end

    // skid buffer behind the pin registers, oldest at entry 0
    logic [1:0][42:0] skid_entry;
    logic [1:0]       skid_count;
    logic [1:0]       skid_count_next;
    logic             skid_pop;
    logic             skid_push;
    logic [42:0]      head_entry;
    logic             pin_accepted;
    logic             pop;
    logic             head_enable;
    logic             head_clock;
    logic             skid_enable;
    logic             skid_clock;

    // An occasion start comes two cycles after the strobe's pin cycle. The skid entries were then
    // transferred up to the strobe's pin cycle and are dropped with the old occasion, while the pin
    // register holds a sample transferred in the cycle after it, which is kept for the new one.
    assign pin_accepted = pin_valid & pin_ready;
    assign skid_pop = pop & (skid_count != 2'd0);
    assign skid_push = pin_accepted & ~(pop & (skid_count == 2'd0));
    assign skid_count_next = occasion_start ? 2'(pin_accepted) : skid_count + 2'(skid_push) - 2'(skid_pop);
    assign head_entry = (skid_count != 2'd0) ? skid_entry[0] : {pin_user, pin_data};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= '0;
        end else begin
            skid_count <= skid_count_next;
        end
    end

    // Clock entry 0 and the sample counts only while a sample is at the head, and entry 1 only
    // while a sample arrives behind a full entry 0. Each register keeps its own load condition.
    assign head_enable = pin_accepted | (skid_count != 2'd0) | occasion_start;
    assign skid_enable = pin_accepted & (skid_count != 2'd0);

    petalite_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_enable),
        .test_enable (test_enable),
        .gated_clk   (head_clock)
    );

    petalite_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_enable),
        .test_enable (test_enable),
        .gated_clk   (skid_clock)
    );

    always_ff @(posedge head_clock or negedge rst_n) begin
        if (!rst_n) begin
            skid_entry[0] <= '0;
        end else if (skid_push && skid_count_next == 2'd1) begin
            skid_entry[0] <= {pin_user, pin_data};
        end else if (skid_pop) begin
            skid_entry[0] <= skid_entry[1];
        end
    end

    always_ff @(posedge skid_clock or negedge rst_n) begin
        if (!rst_n) begin
            skid_entry[1] <= '0;
        end else if (skid_push && skid_count_next == 2'd2) begin
            skid_entry[1] <= {pin_user, pin_data};
        end
    end

    // keep room for the transfer in flight and the next one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_sample_tready <= 1'b0;
        end else begin
            s_sample_tready <= ((2'(skid_count_next) + 2'(s_sample_tready)) <= 2'd1);
        end
    end

    // decode the head sample
    logic [29:0] head_data;
    logic [1:0]  head_sector;
    logic [1:0]  head_antenna;
    logic [5:0]  head_tone;
    logic [2:0]  head_symbol;
    logic        head_valid;
    logic        head_invalid;
    logic        head_complete;
    logic        head_busy;
    logic        head_buffer;
    logic        discard;
    logic        issue;

    logic [2:0]  sector_complete;
    logic [2:0]  sector_busy;
    logic [2:0]  tracking;
    logic        active;
    logic [2:0][9:0] sample_count;
    logic [2:0][9:0] group_count;

    assign head_data = head_entry[29:0];
    assign head_sector = head_entry[42:41];
    assign head_antenna = head_entry[40:39];
    assign head_tone = head_entry[38:33];
    assign head_symbol = head_entry[32:30];

    assign sector_busy = tracking | job_request;
    assign head_valid = (skid_count != 2'd0) | pin_accepted;
    assign head_invalid = (head_sector == 2'd3) | (head_tone > 6'd47) | (head_symbol > 3'd4);

    always_comb begin
        head_complete = 1'b1;
        head_busy = 1'b0;
        head_buffer = 1'b0;
        for (int s = 0; s < SECTORS; s++) begin
            if (head_sector == 2'(s)) begin
                head_complete = sector_complete[s];
                head_busy = sector_busy[s];
                head_buffer = group_count[s][0];
            end
        end
    end

    // scale and address the head sample
    logic        [8:0]  issue_key;
    logic        [8:0]  issue_address;
    logic signed [14:0] issue_i;
    logic signed [14:0] issue_q;
    logic        [2:0]  issue_hazard;
    logic               issue_stall;
    logic               issue_last;

    logic               stage1_valid;
    logic        [1:0]  stage1_sector;
    logic        [8:0]  stage1_key;
    logic        [8:0]  stage1_address;
    logic               stage2_valid;
    logic        [1:0]  stage2_sector;
    logic        [8:0]  stage2_key;
    logic               stage3_valid;
    logic        [1:0]  stage3_sector;
    logic        [8:0]  stage3_key;

    assign issue_key = {head_buffer, head_antenna, head_tone};
    assign issue_address = 9'({head_buffer, head_antenna}) * 9'd48 + 9'(head_tone);

    // (x + 2) >>> 2 is x >>> 2 plus bit 1 of x
    assign issue_i = $signed({head_data[29], head_data[29:16]}) + 15'(head_data[15]);
    assign issue_q = $signed({head_data[14], head_data[14:1]}) + 15'(head_data[0]);

    // samples still in the pipeline at the same word, compared by buffer, antenna and tone rather
    // than by address to keep the multiply off the issue decision
    assign issue_hazard[0] = stage1_valid & (stage1_sector == head_sector) & (stage1_key == issue_key);
    assign issue_hazard[1] = stage2_valid & (stage2_sector == head_sector) & (stage2_key == issue_key);
    assign issue_hazard[2] = stage3_valid & (stage3_sector == head_sector) & (stage3_key == issue_key);

    // a read waits until the word's pending write has reached the macro
    assign issue_stall = (issue_hazard != 3'd0) & (head_symbol != 3'd0);

    // a busy sector holds the head, others wait behind it
    assign discard = ~active | head_invalid | head_complete;
    assign pop = head_valid & ~occasion_start & (discard | (~head_busy & ~issue_stall));
    assign issue = pop & ~discard;

    always_comb begin
        issue_last = 1'b0;
        for (int s = 0; s < SECTORS; s++) begin
            if (head_sector == 2'(s)) begin
                issue_last = sample_count[s] == GROUP_LAST;
            end
        end
    end

    // Count samples and groups per sector. A finished group is counted a cycle after its last
    // sample, away from the issue decision, while its sector is already busy.
    logic [9:0] group_final;
    logic [2:0] group_end;
    logic [2:0] tracker_done;
    logic       group_clock;

    assign group_final = (10'd4 << log2_repetitions) - 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            group_end <= '0;
            sector_complete <= '0;
            tracking <= '0;
            job_request <= '0;
        end else if (occasion_start) begin
            active <= 1'b1;
            group_end <= '0;
            sector_complete <= '0;
            tracking <= '0;
            job_request <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                group_end[s] <= issue & issue_last & (head_sector == 2'(s));
                if (issue && head_sector == 2'(s) && issue_last) begin
                    sector_complete[s] <= group_count[s] == group_final;
                    tracking[s] <= 1'b1;
                end
                if (job_done[s]) begin
                    job_request[s] <= 1'b0;
                end
                if (tracker_done[s]) begin
                    tracking[s] <= 1'b0;
                    job_request[s] <= group_count[s] != 10'd1;
                end
            end
        end
    end

    always_ff @(posedge head_clock or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= '0;
        end else if (occasion_start) begin
            sample_count <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                if (issue && head_sector == 2'(s)) begin
                    if (issue_last) begin
                        sample_count[s] <= '0;
                    end else begin
                        sample_count[s] <= sample_count[s] + 10'd1;
                    end
                end
            end
        end
    end

    petalite_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (occasion_start | (group_end != 3'd0)),
        .test_enable (test_enable),
        .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock or negedge rst_n) begin
        if (!rst_n) begin
            group_count <= '0;
        end else if (occasion_start) begin
            group_count <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                if (group_end[s]) begin
                    group_count[s] <= group_count[s] + 10'd1;
                end
            end
        end
    end

    // combining pipeline: read, capture, add, write
    logic        [2:0]  stage1_read;
    logic               stage1_first;
    logic               stage1_last;
    logic signed [14:0] stage1_i;
    logic signed [14:0] stage1_q;
    logic               stage2_first;
    logic               stage2_last;
    logic signed [14:0] stage2_i;
    logic signed [14:0] stage2_q;
    logic               stage3_first;
    logic               stage3_last;
    logic signed [14:0] stage3_i;
    logic signed [14:0] stage3_q;
    logic        [2:0]  stage4_write;
    logic        [8:0]  stage4_address;
    logic        [31:0] stage4_data;
    logic               stage4_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_read <= '0;
            stage1_sector <= '0;
            stage1_key <= '0;
            stage1_address <= '0;
            stage1_first <= 1'b0;
            stage1_last <= 1'b0;
            stage1_i <= '0;
            stage1_q <= '0;
        end else begin
            stage1_valid <= issue;
            for (int s = 0; s < SECTORS; s++) begin
                stage1_read[s] <= issue & (head_sector == 2'(s)) & (head_symbol != 3'd0);
            end
            stage1_sector <= head_sector;
            stage1_key <= issue_key;
            stage1_address <= issue_address;
            stage1_first <= head_symbol == 3'd0;
            stage1_last <= issue & issue_last;
            stage1_i <= issue_i;
            stage1_q <= issue_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_sector <= '0;
            stage2_key <= '0;
            stage2_first <= 1'b0;
            stage2_last <= 1'b0;
            stage2_i <= '0;
            stage2_q <= '0;
            stage3_valid <= 1'b0;
            stage3_sector <= '0;
            stage3_key <= '0;
            stage3_first <= 1'b0;
            stage3_last <= 1'b0;
            stage3_i <= '0;
            stage3_q <= '0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_sector <= stage1_sector;
            stage2_key <= stage1_key;
            stage2_first <= stage1_first;
            stage2_last <= stage1_last & ~occasion_start;
            stage2_i <= stage1_i;
            stage2_q <= stage1_q;
            stage3_valid <= stage2_valid;
            stage3_sector <= stage2_sector;
            stage3_key <= stage2_key;
            stage3_first <= stage2_first;
            stage3_last <= stage2_last & ~occasion_start;
            stage3_i <= stage2_i;
            stage3_q <= stage2_q;
        end
    end

    // old value of the word from its sector's capture register
    logic [2:0][31:0] a_capture;
    logic [2:0][31:0] b_capture;
    logic      [31:0] stage3_old;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic signed [15:0] combined_i;
    logic signed [15:0] combined_q;

    always_comb begin
        stage3_old = a_capture[0];
        for (int s = 1; s < SECTORS; s++) begin
            if (stage3_sector == 2'(s)) begin
                stage3_old = a_capture[s];
            end
        end
    end

    // add with 16-bit saturation, symbol 0 overwrites
    assign sum_i = $signed({stage3_old[31], stage3_old[31:16]}) + 17'(stage3_i);
    assign sum_q = $signed({stage3_old[15], stage3_old[15:0]}) + 17'(stage3_q);

    always_comb begin
        if (stage3_first) begin
            combined_i = 16'(stage3_i);
        end else if (sum_i > 17'sd32767) begin
            combined_i = 16'sh7fff;
        end else if (sum_i < -17'sd32768) begin
            combined_i = 16'sh8000;
        end else begin
            combined_i = sum_i[15:0];
        end
        if (stage3_first) begin
            combined_q = 16'(stage3_q);
        end else if (sum_q > 17'sd32767) begin
            combined_q = 16'sh7fff;
        end else if (sum_q < -17'sd32768) begin
            combined_q = 16'sh8000;
        end else begin
            combined_q = sum_q[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_write <= '0;
            stage4_address <= '0;
            stage4_data <= '0;
            stage4_last <= 1'b0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                stage4_write[s] <= stage3_valid & (stage3_sector == 2'(s));
            end
            stage4_address <= 9'(stage3_key[8:6]) * 9'd48 + 9'(stage3_key[5:0]);
            stage4_data <= {combined_i, combined_q};
            stage4_last <= stage3_last & ~occasion_start;
        end
    end

    // register pair reads of a sector whose job is pending
    logic [2:0] pair_request;
    logic [8:0] pair_address_previous;
    logic [8:0] pair_address_current;
    logic [1:0] pair_sector_1;
    logic       pair_valid_2;
    logic [1:0] pair_sector_2;
    logic       pair_valid_3;
    logic [1:0] pair_sector_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_request <= '0;
            pair_address_previous <= '0;
            pair_address_current <= '0;
            pair_sector_1 <= '0;
            pair_valid_2 <= 1'b0;
            pair_sector_2 <= '0;
            pair_valid_3 <= 1'b0;
            pair_sector_3 <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                pair_request[s] <= pair_read_valid & (pair_read_sector == 2'(s)) & job_request[s] & ~occasion_start;
            end
            pair_address_previous <= pair_read_address_previous;
            pair_address_current <= pair_read_address_current;
            pair_sector_1 <= pair_read_sector;
            pair_valid_2 <= pair_request != 3'd0;
            pair_sector_2 <= pair_sector_1;
            pair_valid_3 <= pair_valid_2;
            pair_sector_3 <= pair_sector_2;
        end
    end

    assign pair_read_data_valid = pair_valid_3;

    always_comb begin
        pair_read_data_previous = a_capture[0];
        pair_read_data_current = b_capture[0];
        for (int s = 1; s < SECTORS; s++) begin
            if (pair_sector_3 == 2'(s)) begin
                pair_read_data_previous = a_capture[s];
                pair_read_data_current = b_capture[s];
            end
        end
    end

    // energy and flags of every sector
    logic [2:0]       tracker_start;
    logic [2:0]       tracker_first;
    logic [2:0]       tracker_buffer;
    logic [2:0]       tracker_read_enable;
    logic [2:0][8:0]  tracker_read_address;
    logic [2:0]       tracker_write_enable;
    logic [8:0]       tracker_write_address;
    logic [31:0]      tracker_write_data;

    always_comb begin
        for (int s = 0; s < SECTORS; s++) begin
            tracker_start[s] = stage4_last & stage4_write[s];
            tracker_first[s] = group_count[s] == 10'd1;
            tracker_buffer[s] = ~group_count[s][0];
        end
    end

    petalite_tracker u_tracker (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_enable          (test_enable),
        .occasion_start       (occasion_start),
        .interferer_threshold (interferer_threshold),
        .start                (tracker_start),
        .first_group          (tracker_first),
        .buffer               (tracker_buffer),
        .done                 (tracker_done),
        .read_enable          (tracker_read_enable),
        .read_address         (tracker_read_address),
        .read_data            (a_capture),
        .write_enable         (tracker_write_enable),
        .write_address        (tracker_write_address),
        .write_data           (tracker_write_data),
        .flags_previous       (flags_previous),
        .flags_current        (flags_current),
        .tone_flagged         (tone_flagged)
    );

    // per sector: tone history and its port sharing
    for (genvar s = 0; s < SECTORS; s++) begin : g_sector
        logic        a_enable;
        logic [8:0]  a_address;
        logic [31:0] a_read_data;
        logic        b_enable;
        logic        b_write;
        logic [8:0]  b_address;
        logic [31:0] b_write_data;
        logic [31:0] b_read_data;
        logic        a_read_pending;
        logic        b_read_pending;
        logic        a_capture_clock;
        logic        b_capture_clock;
        logic [31:0] a_captured;
        logic [31:0] b_captured;

        // the three users of a macro never overlap in time
        assign a_enable = stage1_read[s] | tracker_read_enable[s] | pair_request[s];
        assign a_address = ({9{stage1_read[s]}} & stage1_address)
                         | ({9{tracker_read_enable[s]}} & tracker_read_address[s])
                         | ({9{pair_request[s]}} & pair_address_previous);
        assign b_enable = stage4_write[s] | tracker_write_enable[s] | pair_request[s];
        assign b_write = stage4_write[s] | tracker_write_enable[s];
        assign b_address = ({9{stage4_write[s]}} & stage4_address)
                         | ({9{tracker_write_enable[s]}} & tracker_write_address)
                         | ({9{pair_request[s]}} & pair_address_current);
        assign b_write_data = tracker_write_enable[s] ? tracker_write_data : stage4_data;

        petalite_sram_512x32 u_history (
            .clk          (clk),
            .a_enable     (a_enable),
            .a_write      (1'b0),
            .a_address    (a_address),
            .a_write_data (32'd0),
            .a_read_data  (a_read_data),
            .b_enable     (b_enable),
            .b_write      (b_write),
            .b_address    (b_address),
            .b_write_data (b_write_data),
            .b_read_data  (b_read_data)
        );

        // capture the read data the cycle after each read
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                a_read_pending <= 1'b0;
                b_read_pending <= 1'b0;
            end else begin
                a_read_pending <= a_enable;
                b_read_pending <= pair_request[s];
            end
        end

        petalite_clock_gate u_a_capture_gate (
            .clk         (clk),
            .enable      (a_read_pending),
            .test_enable (test_enable),
            .gated_clk   (a_capture_clock)
        );

        petalite_clock_gate u_b_capture_gate (
            .clk         (clk),
            .enable      (b_read_pending),
            .test_enable (test_enable),
            .gated_clk   (b_capture_clock)
        );

        always_ff @(posedge a_capture_clock or negedge rst_n) begin
            if (!rst_n) begin
                a_captured <= '0;
            end else begin
                a_captured <= a_read_data;
            end
        end

        always_ff @(posedge b_capture_clock or negedge rst_n) begin
            if (!rst_n) begin
                b_captured <= '0;
            end else begin
                b_captured <= b_read_data;
            end
        end

        assign a_capture[s] = a_captured;
        assign b_capture[s] = b_captured;
    end

endmodule
