// Interferer tracker

module petalite_tracker (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             occasion_start,
    input  logic [7:0]       interferer_threshold,
    input  logic [2:0]       start,
    input  logic [2:0]       first_group,
    input  logic [2:0]       buffer,
    output logic [2:0]       done,
    output logic [2:0]       read_enable,
    output logic [2:0][8:0]  read_address,
    input  logic [2:0][31:0] read_data,
    output logic [2:0]       write_enable,
    output logic [8:0]       write_address,
    output logic [31:0]      write_data,
    output logic [2:0][47:0] flags_previous,
    output logic [2:0][47:0] flags_current,
    output logic [2:0]       tone_flagged
);

    localparam int SECTORS = 3;
    localparam logic [8:0] ENERGY_BASE = 9'd384;

    localparam logic [2:0] FLAG_IDLE  = 3'd0;
    localparam logic [2:0] DIFFERENCE = 3'd1;
    localparam logic [2:0] AVERAGE    = 3'd2;
    localparam logic [2:0] PRODUCT    = 3'd3;
    localparam logic [2:0] FLAGS      = 3'd4;

    // per-sector context
    logic [2:0]      energy_pending;
    logic [2:0][5:0] energy_next_tone;
    logic [2:0]      group_buffer;
    logic [2:0]      group_first;
    logic [2:0]      flag_pending;

    // energy reads, one tone (four antennas) at a time, lowest sector first
    logic       energy_read;
    logic [1:0] energy_sector;
    logic [1:0] energy_antenna;
    logic [5:0] energy_tone;
    logic       tone_open;
    logic       energy_pick_valid;
    logic [1:0] energy_pick;
    logic [5:0] energy_pick_tone;
    logic       energy_next_read;
    logic [1:0] energy_next_sector;
    logic [1:0] energy_next_antenna;
    logic [5:0] energy_next_tone_value;
    logic       energy_next_buffer;
    logic [8:0] energy_next_address;

    assign tone_open = energy_read & (energy_antenna != 2'd3);

    always_comb begin
        energy_pick_valid = 1'b0;
        energy_pick = 2'd0;
        for (int s = SECTORS - 1; s >= 0; s--) begin
            if (energy_pending[s]) begin
                energy_pick_valid = 1'b1;
                energy_pick = 2'(s);
            end
        end
    end

    always_comb begin
        energy_pick_tone = energy_next_tone[0];
        for (int s = 1; s < SECTORS; s++) begin
            if (energy_pick == 2'(s)) begin
                energy_pick_tone = energy_next_tone[s];
            end
        end
    end

    always_comb begin
        if (tone_open) begin
            energy_next_read = 1'b1;
            energy_next_sector = energy_sector;
            energy_next_antenna = energy_antenna + 2'd1;
            energy_next_tone_value = energy_tone;
        end else begin
            energy_next_read = energy_pick_valid;
            energy_next_sector = energy_pick;
            energy_next_antenna = 2'd0;
            energy_next_tone_value = energy_pick_tone;
        end
        energy_next_buffer = group_buffer[0];
        for (int s = 1; s < SECTORS; s++) begin
            if (energy_next_sector == 2'(s)) begin
                energy_next_buffer = group_buffer[s];
            end
        end
        energy_next_address = 9'({energy_next_buffer, energy_next_antenna}) * 9'd48 + 9'(energy_next_tone_value);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_read <= 1'b0;
            energy_sector <= '0;
            energy_antenna <= '0;
            energy_tone <= '0;
            energy_pending <= '0;
            energy_next_tone <= '0;
            group_buffer <= '0;
            group_first <= '0;
        end else if (occasion_start) begin
            energy_read <= 1'b0;
            energy_pending <= '0;
        end else begin
            energy_read <= energy_next_read;
            energy_sector <= energy_next_sector;
            energy_antenna <= energy_next_antenna;
            energy_tone <= energy_next_tone_value;
            for (int s = 0; s < SECTORS; s++) begin
                if (start[s]) begin
                    energy_pending[s] <= 1'b1;
                    energy_next_tone[s] <= '0;
                    group_buffer[s] <= buffer[s];
                    group_first[s] <= first_group[s];
                end else if (!tone_open && energy_pick_valid && energy_pick == 2'(s)) begin
                    energy_next_tone[s] <= energy_next_tone[s] + 6'd1;
                    if (energy_next_tone[s] == 6'd47) begin
                        energy_pending[s] <= 1'b0;
                    end
                end
            end
        end
    end

    // flag unit state, one sector at a time
    logic [2:0]  flag_phase;
    logic [1:0]  flag_sector;
    logic        flag_pick_valid;
    logic [1:0]  flag_pick;
    logic        flag_read;
    logic [5:0]  flag_read_tone;
    logic [5:0]  flag_next_tone;
    logic        flag_last;
    logic [2:0]  product_bit;
    logic        product_last;
    logic [45:0] product;

    assign product_last = (flag_phase == PRODUCT) & (product_bit == 3'd0);
    assign flag_next_tone = product_last ? 6'd0 : flag_read_tone + 6'd1;

    // drive each macro's port A from the energy or the flag reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= '0;
            read_address <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                if (energy_next_read && energy_next_sector == 2'(s) && !occasion_start) begin
                    read_enable[s] <= 1'b1;
                    read_address[s] <= energy_next_address;
                end else if (flag_sector == 2'(s) && (product_last || (flag_read && flag_read_tone != 6'd47)) && !occasion_start) begin
                    read_enable[s] <= 1'b1;
                    read_address[s] <= ENERGY_BASE + 9'(flag_next_tone);
                end else begin
                    read_enable[s] <= 1'b0;
                end
            end
        end
    end

    // follow each energy read to its data, two cycles later
    logic       energy_valid_1;
    logic [1:0] energy_sector_1;
    logic [1:0] energy_antenna_1;
    logic [5:0] energy_tone_1;
    logic       energy_valid_2;
    logic [1:0] energy_sector_2;
    logic [1:0] energy_antenna_2;
    logic [5:0] energy_tone_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_valid_1 <= 1'b0;
            energy_sector_1 <= '0;
            energy_antenna_1 <= '0;
            energy_tone_1 <= '0;
            energy_valid_2 <= 1'b0;
            energy_sector_2 <= '0;
            energy_antenna_2 <= '0;
            energy_tone_2 <= '0;
        end else begin
            energy_valid_1 <= energy_read & ~occasion_start;
            energy_sector_1 <= energy_sector;
            energy_antenna_1 <= energy_antenna;
            energy_tone_1 <= energy_tone;
            energy_valid_2 <= energy_valid_1 & ~occasion_start;
            energy_sector_2 <= energy_sector_1;
            energy_antenna_2 <= energy_antenna_1;
            energy_tone_2 <= energy_tone_1;
        end
    end

    // magnitudes of I and Q
    logic [31:0] energy_word;

    always_comb begin
        energy_word = read_data[0];
        for (int s = 1; s < SECTORS; s++) begin
            if (energy_sector_2 == 2'(s)) begin
                energy_word = read_data[s];
            end
        end
    end

    logic        magnitude_valid;
    logic [1:0]  magnitude_sector;
    logic [1:0]  magnitude_antenna;
    logic [5:0]  magnitude_tone;
    logic [15:0] i_magnitude;
    logic [15:0] q_magnitude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
            magnitude_sector <= '0;
            magnitude_antenna <= '0;
            magnitude_tone <= '0;
            i_magnitude <= '0;
            q_magnitude <= '0;
        end else begin
            magnitude_valid <= energy_valid_2 & ~occasion_start;
            magnitude_sector <= energy_sector_2;
            magnitude_antenna <= energy_antenna_2;
            magnitude_tone <= energy_tone_2;
            i_magnitude <= energy_word[31] ? 16'(-energy_word[31:16]) : energy_word[31:16];
            q_magnitude <= energy_word[15] ? 16'(-energy_word[15:0]) : energy_word[15:0];
        end
    end

    // square from the symmetric partial products: bit k adds 2^2k and 2^(j+k+1) for every set bit j above it
    function automatic logic [30:0] square(input logic [15:0] magnitude);
        logic [30:0] total;
        total = '0;
        for (int k = 0; k < 16; k++) begin
            total = total + (magnitude[k] ? (31'(magnitude >> (k + 1)) << (2 * k + 2)) | (31'd1 << (2 * k)) : 31'd0);
        end
        return total;
    endfunction

    logic        square_valid;
    logic [1:0]  square_sector;
    logic [1:0]  square_antenna;
    logic [5:0]  square_tone;
    logic [30:0] i_square;
    logic [30:0] q_square;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            square_sector <= '0;
            square_antenna <= '0;
            square_tone <= '0;
            i_square <= '0;
            q_square <= '0;
        end else begin
            square_valid <= magnitude_valid & ~occasion_start;
            square_sector <= magnitude_sector;
            square_antenna <= magnitude_antenna;
            square_tone <= magnitude_tone;
            i_square <= square(i_magnitude);
            q_square <= square(q_magnitude);
        end
    end

    // sum the four antennas of a tone
    logic [33:0] tone_sum;
    logic [33:0] tone_sum_next;
    logic        energy_ready;

    assign tone_sum_next = (square_antenna == 2'd0 ? 34'd0 : tone_sum) + 34'(i_square) + 34'(q_square);
    assign energy_ready = square_valid & (square_antenna == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_sum <= '0;
        end else if (square_valid) begin
            tone_sum <= tone_sum_next;
        end
    end

    // write the energy word
    logic       energy_clock;
    logic [1:0] write_sector;

    petalite_clock_gate u_energy_gate (
        .clk         (clk),
        .enable      (energy_ready),
        .test_enable (test_enable),
        .gated_clk   (energy_clock)
    );

    always_ff @(posedge energy_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
            write_address <= '0;
            write_sector <= '0;
        end else begin
            write_data <= tone_sum_next[33:2];
            write_address <= ENERGY_BASE + 9'(square_tone);
            write_sector <= square_sector;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                write_enable[s] <= energy_ready & (square_sector == 2'(s)) & ~occasion_start;
            end
        end
    end

    // accumulate each sector's band sum, starting at tone 0
    logic [2:0][37:0] band_sum;
    logic      [37:0] band_sum_written;
    logic      [37:0] band_sum_next;
    logic      [37:0] band_sum_flagged;
    logic      [37:0] average_flagged;

    always_comb begin
        band_sum_written = band_sum[0];
        band_sum_flagged = band_sum[0];
        for (int s = 1; s < SECTORS; s++) begin
            if (write_sector == 2'(s)) begin
                band_sum_written = band_sum[s];
            end
            if (flag_sector == 2'(s)) begin
                band_sum_flagged = band_sum[s];
            end
        end
    end

    assign band_sum_next = (write_address == ENERGY_BASE ? 38'd0 : band_sum_written) + 38'(write_data);

    // hand a sector to the flag unit with its final band sum
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_pending <= '0;
        end else if (occasion_start) begin
            flag_pending <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                if (write_enable[s] && write_address == ENERGY_BASE + 9'd47) begin
                    flag_pending[s] <= 1'b1;
                end else if (flag_phase == FLAG_IDLE && flag_pick_valid && flag_pick == 2'(s)) begin
                    flag_pending[s] <= 1'b0;
                end
            end
        end
    end

    always_comb begin
        flag_pick_valid = 1'b0;
        flag_pick = 2'd0;
        for (int s = SECTORS - 1; s >= 0; s--) begin
            if (flag_pending[s]) begin
                flag_pick_valid = 1'b1;
                flag_pick = 2'(s);
            end
        end
    end

    // flag unit sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_phase <= FLAG_IDLE;
            flag_sector <= '0;
            product_bit <= '0;
        end else if (occasion_start) begin
            flag_phase <= FLAG_IDLE;
        end else begin
            case (flag_phase)
                FLAG_IDLE: begin
                    if (flag_pick_valid) begin
                        flag_phase <= DIFFERENCE;
                        flag_sector <= flag_pick;
                    end
                end
                DIFFERENCE: begin
                    flag_phase <= AVERAGE;
                end
                AVERAGE: begin
                    flag_phase <= PRODUCT;
                    product_bit <= 3'd7;
                end
                PRODUCT: begin
                    product_bit <= product_bit - 3'd1;
                    if (product_bit == 3'd0) begin
                        flag_phase <= FLAGS;
                    end
                end
                FLAGS: begin
                    if (flag_last) begin
                        flag_phase <= FLAG_IDLE;
                    end
                end
                default: begin
                    flag_phase <= FLAG_IDLE;
                end
            endcase
        end
    end

    // energy words of the flagged sector, tones 0 to 47
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_read <= 1'b0;
            flag_read_tone <= '0;
        end else if (occasion_start) begin
            flag_read <= 1'b0;
        end else if (product_last) begin
            flag_read <= 1'b1;
            flag_read_tone <= '0;
        end else if (flag_read) begin
            flag_read_tone <= flag_read_tone + 6'd1;
            if (flag_read_tone == 6'd47) begin
                flag_read <= 1'b0;
            end
        end
    end

    // new average: the product register holds the difference until the multiply starts
    logic [2:0][37:0] average;
    logic      [37:0] average_next;
    logic             flag_valid;
    logic             flag;

    assign average_next = average_flagged + 38'($signed(product[38:0]) >>> 3);

    always_comb begin
        average_flagged = average[0];
        for (int s = 1; s < SECTORS; s++) begin
            if (flag_sector == 2'(s)) begin
                average_flagged = average[s];
            end
        end
    end

    // per sector: band sum, average and flag registers
    for (genvar s = 0; s < SECTORS; s++) begin : g_sector
        logic band_clock;
        logic average_clock;
        logic current_clock;
        logic previous_clock;
        logic flag_here;
        logic flag_pass_start;
        logic [37:0] band_sum_here;
        logic [37:0] average_here;
        logic [47:0] current_here;
        logic [47:0] previous_here;

        assign flag_here = flag_sector == 2'(s);
        assign flag_pass_start = product_last & flag_here;

        petalite_clock_gate u_band_gate (
            .clk         (clk),
            .enable      (write_enable[s]),
            .test_enable (test_enable),
            .gated_clk   (band_clock)
        );

        always_ff @(posedge band_clock or negedge rst_n) begin
            if (!rst_n) begin
                band_sum_here <= '0;
            end else begin
                band_sum_here <= band_sum_next;
            end
        end

        assign band_sum[s] = band_sum_here;

        petalite_clock_gate u_average_gate (
            .clk         (clk),
            .enable      ((flag_phase == AVERAGE) & flag_here),
            .test_enable (test_enable),
            .gated_clk   (average_clock)
        );

        always_ff @(posedge average_clock or negedge rst_n) begin
            if (!rst_n) begin
                average_here <= '0;
            end else if (group_first[s]) begin
                average_here <= band_sum_flagged;
            end else begin
                average_here <= average_next;
            end
        end

        assign average[s] = average_here;

        petalite_clock_gate u_current_gate (
            .clk         (clk),
            .enable      (flag_valid & flag_here),
            .test_enable (test_enable),
            .gated_clk   (current_clock)
        );

        always_ff @(posedge current_clock or negedge rst_n) begin
            if (!rst_n) begin
                current_here <= '0;
            end else begin
                current_here <= {flag, current_here[47:1]};
            end
        end

        assign flags_current[s] = current_here;

        petalite_clock_gate u_previous_gate (
            .clk         (clk),
            .enable      (flag_pass_start),
            .test_enable (test_enable),
            .gated_clk   (previous_clock)
        );

        always_ff @(posedge previous_clock or negedge rst_n) begin
            if (!rst_n) begin
                previous_here <= '0;
            end else begin
                previous_here <= current_here;
            end
        end

        assign flags_previous[s] = previous_here;
    end

    // take the difference, then multiply the average by the threshold one bit per cycle from the top
    logic        product_clock;
    logic [45:0] product_shifted;

    assign product_shifted = (product_bit == 3'd7) ? 46'd0 : {product[44:0], 1'b0};

    // walk the threshold bits from a local copy
    logic [7:0] threshold_bits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_bits <= '0;
        end else if (flag_phase == AVERAGE) begin
            threshold_bits <= interferer_threshold;
        end else if (flag_phase == PRODUCT) begin
            threshold_bits <= {threshold_bits[6:0], 1'b0};
        end
    end

    petalite_clock_gate u_product_gate (
        .clk         (clk),
        .enable      ((flag_phase == DIFFERENCE) | (flag_phase == PRODUCT)),
        .test_enable (test_enable),
        .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else if (flag_phase == DIFFERENCE) begin
            product <= 46'({1'b0, band_sum_flagged} - {1'b0, average_flagged});
        end else begin
            product <= product_shifted + (threshold_bits[7] ? 46'(average_flagged) : 46'd0);
        end
    end

    // compare the energy read back: E * 768 > T * avg is 3 * E > (T * avg) >> 8
    logic               flag_data_1;
    logic               flag_data_2;
    logic        [31:0] flag_word;
    logic signed [39:0] flag_margin;
    logic        [5:0]  flag_count;

    always_comb begin
        flag_word = read_data[0];
        for (int s = 1; s < SECTORS; s++) begin
            if (flag_sector == 2'(s)) begin
                flag_word = read_data[s];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_data_1 <= 1'b0;
            flag_data_2 <= 1'b0;
        end else begin
            flag_data_1 <= flag_read & ~occasion_start;
            flag_data_2 <= flag_data_1 & ~occasion_start;
        end
    end

    assign flag_valid = flag_data_2;
    assign flag_margin = $signed(40'(product[45:8])) - $signed(40'(flag_word)) - $signed(40'({flag_word, 1'b0}));
    assign flag = (interferer_threshold != 8'd0) & (flag_margin < 40'sd0);
    assign flag_last = flag_valid & (flag_count == 6'd47);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_count <= '0;
            tone_flagged <= '0;
            done <= '0;
        end else if (occasion_start) begin
            flag_count <= '0;
            tone_flagged <= '0;
            done <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                tone_flagged[s] <= flag_valid & flag & (flag_sector == 2'(s));
                done[s] <= flag_last & (flag_sector == 2'(s));
            end
            if (product_last) begin
                flag_count <= '0;
            end else if (flag_valid) begin
                flag_count <= flag_count + 6'd1;
            end
        end
    end

endmodule
