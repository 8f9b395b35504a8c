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

    localparam int ROWS = 34;

    localparam logic [2:0] FLAG_IDLE    = 3'd0;
    localparam logic [2:0] LOAD         = 3'd1;
    localparam logic [2:0] AVERAGE_LOW  = 3'd2;
    localparam logic [2:0] AVERAGE_HIGH = 3'd3;
    localparam logic [2:0] PRODUCT      = 3'd4;
    localparam logic [2:0] PRODUCT_LOW  = 3'd5;
    localparam logic [2:0] PRODUCT_HIGH = 3'd6;
    localparam logic [2:0] FLAGS        = 3'd7;

    // per-sector context
    logic [2:0]      energy_pending;
    logic [2:0][5:0] energy_next_tone;
    logic [2:0]      group_buffer;
    logic [2:0]      group_first;
    logic            read_clock_enable;
    logic            read_clock;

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
                end else if (!tone_open && energy_pick_valid && energy_pick == 2'(s)
                             && energy_next_tone[s] == 6'd47) begin
                    energy_pending[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            energy_next_tone <= '0;
            group_buffer <= '0;
            group_first <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                if (start[s] && !occasion_start) begin
                    energy_next_tone[s] <= '0;
                    group_buffer[s] <= buffer[s];
                    group_first[s] <= first_group[s];
                end else if (!tone_open && energy_pick_valid && energy_pick == 2'(s) && !occasion_start) begin
                    energy_next_tone[s] <= energy_next_tone[s] + 6'd1;
                end
            end
        end
    end

    // flag unit state, one sector at a time
    logic [2:0] flag_phase;
    logic [1:0] flag_sector;
    logic       flag_start;
    logic       flag_read;
    logic [5:0] flag_read_tone;
    logic [5:0] flag_next_tone;

    assign flag_start = flag_phase == PRODUCT_HIGH;
    assign flag_next_tone = flag_start ? 6'd0 : flag_read_tone + 6'd1;

    // Clock the read addresses, the sector context and the flag read count only while energy or
    // flag reads are pending or running.
    assign read_clock_enable = (start != 3'd0) | (energy_pending != 3'd0) | energy_read
                             | (flag_phase == LOAD) | flag_start | flag_read;

    petalite_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clock)
    );

    // drive each macro's port A from the energy or the flag reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                if (energy_next_read && energy_next_sector == 2'(s) && !occasion_start) begin
                    read_enable[s] <= 1'b1;
                end else if (flag_sector == 2'(s) && (flag_start || (flag_read && flag_read_tone != 6'd47)) && !occasion_start) begin
                    read_enable[s] <= 1'b1;
                end else begin
                    read_enable[s] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                if (energy_next_read && energy_next_sector == 2'(s) && !occasion_start) begin
                    read_address[s] <= energy_next_address;
                end else if (flag_sector == 2'(s) && (flag_start || (flag_read && flag_read_tone != 6'd47)) && !occasion_start) begin
                    read_address[s] <= ENERGY_BASE + 9'(flag_next_tone);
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

    // Squares are summed as rows of partial products: bit k of a magnitude adds 2^2k, and
    // 2^(j+k+1) for every set bit j above it.
    function automatic logic [15:0][45:0] square_rows(input logic [15:0] magnitude);
        for (int k = 0; k < 16; k++) begin
            square_rows[k] = magnitude[k] ? (46'(magnitude >> (k + 1)) << (2 * k + 2)) | (46'd1 << (2 * k)) : 46'd0;
        end
    endfunction

    // reduce the first count rows to a sum and a carry row with full adders
    function automatic logic [1:0][45:0] carry_save(input logic [ROWS-1:0][45:0] rows, input int rows_used);
        logic [ROWS-1:0][45:0] level;
        logic [ROWS-1:0][45:0] next;
        int count;
        int kept;
        level = rows;
        count = rows_used;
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

    // square both magnitudes and add them to the tone's running sum, kept as two rows
    logic               square_valid;
    logic        [1:0]  square_sector;
    logic        [1:0]  square_antenna;
    logic        [5:0]  square_tone;
    logic [ROWS-1:0][45:0] tone_rows;
    logic        [1:0][45:0] tone_pair;
    logic               tone_clock;
    logic        [33:0] tone_save;
    logic        [33:0] tone_carry;

    always_comb begin
        tone_rows = '0;
        tone_rows[15:0] = square_rows(i_magnitude);
        tone_rows[31:16] = square_rows(q_magnitude);
        tone_rows[32] = 46'(tone_save & {34{magnitude_antenna != 2'd0}});
        tone_rows[33] = 46'(tone_carry & {34{magnitude_antenna != 2'd0}});
    end

    assign tone_pair = carry_save(tone_rows, 34);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            square_sector <= '0;
            square_antenna <= '0;
            square_tone <= '0;
        end else begin
            square_valid <= magnitude_valid & ~occasion_start;
            square_sector <= magnitude_sector;
            square_antenna <= magnitude_antenna;
            square_tone <= magnitude_tone;
        end
    end

    petalite_clock_gate u_tone_gate (
        .clk         (clk),
        .enable      (magnitude_valid),
        .test_enable (test_enable),
        .gated_clk   (tone_clock)
    );

    always_ff @(posedge tone_clock or negedge rst_n) begin
        if (!rst_n) begin
            tone_save <= '0;
            tone_carry <= '0;
        end else begin
            tone_save <= tone_pair[0][33:0];
            tone_carry <= tone_pair[1][33:0];
        end
    end

    // add the two rows of a finished tone, lower half first
    logic        energy_ready;
    logic        energy_low_valid;
    logic [1:0]  energy_low_sector;
    logic [5:0]  energy_low_tone;
    logic        energy_low_clock;
    logic [15:0] energy_low;
    logic [16:0] energy_save_upper;
    logic [16:0] energy_carry_upper;

    assign energy_ready = square_valid & (square_antenna == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy_low_valid <= 1'b0;
        end else begin
            energy_low_valid <= energy_ready & ~occasion_start;
        end
    end

    petalite_clock_gate u_energy_low_gate (
        .clk         (clk),
        .enable      (energy_ready),
        .test_enable (test_enable),
        .gated_clk   (energy_low_clock)
    );

    always_ff @(posedge energy_low_clock or negedge rst_n) begin
        if (!rst_n) begin
            energy_low_sector <= '0;
            energy_low_tone <= '0;
            energy_low <= '0;
            energy_save_upper <= '0;
            energy_carry_upper <= '0;
        end else begin
            energy_low_sector <= square_sector;
            energy_low_tone <= square_tone;
            energy_low <= 16'(({1'b0, tone_save[16:0]} + {1'b0, tone_carry[16:0]}) >> 2);
            energy_save_upper <= tone_save[33:17];
            energy_carry_upper <= tone_carry[33:17];
        end
    end

    // write the energy word
    logic       energy_clock;
    logic [1:0] write_sector;
    logic       write_first;

    petalite_clock_gate u_energy_gate (
        .clk         (clk),
        .enable      (energy_low_valid),
        .test_enable (test_enable),
        .gated_clk   (energy_clock)
    );

    always_ff @(posedge energy_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
            write_address <= '0;
            write_sector <= '0;
            write_first <= 1'b0;
        end else begin
            write_data <= {energy_save_upper + energy_carry_upper + 17'(energy_low[15]), energy_low[14:0]};
            write_address <= ENERGY_BASE + 9'(energy_low_tone);
            write_sector <= energy_low_sector;
            write_first <= energy_low_tone == 6'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                write_enable[s] <= energy_low_valid & (energy_low_sector == 2'(s)) & ~occasion_start;
            end
        end
    end

    // Accumulate each sector's band sum from tone 0, the lower half with the write and the upper
    // half a cycle later. Energy writes are at least four cycles apart.
    logic      [2:0][37:0] band_sum;
    logic      [2:0]       band_upper_enable;
    logic           [18:0] band_lower_written;
    logic           [18:0] band_upper_written;
    logic           [19:0] band_lower_next;
    logic           [18:0] band_upper_next;
    logic                  band_carry;

    always_comb begin
        band_lower_written = band_sum[0][18:0];
        band_upper_written = band_sum[0][37:19];
        for (int s = 1; s < SECTORS; s++) begin
            if (write_sector == 2'(s)) begin
                band_lower_written = band_sum[s][18:0];
                band_upper_written = band_sum[s][37:19];
            end
        end
    end

    assign band_lower_next = {1'b0, band_lower_written & {19{~write_first}}} + {1'b0, write_data[18:0]};
    assign band_upper_next = (band_upper_written & {19{~write_first}}) + 19'(write_data[31:19]) + 19'(band_carry);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            band_upper_enable <= '0;
            band_carry <= 1'b0;
        end else begin
            band_upper_enable <= write_enable & {SECTORS{~occasion_start}};
            band_carry <= band_lower_next[19];
        end
    end

    // hand a sector to the flag unit once its band sum is complete
    logic [2:0] flag_pending;
    logic       flag_pick_valid;
    logic [1:0] flag_pick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_pending <= '0;
        end else if (occasion_start) begin
            flag_pending <= '0;
        end else begin
            for (int s = 0; s < SECTORS; s++) begin
                if (band_upper_enable[s] && write_address == ENERGY_BASE + 9'd47) begin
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
    logic flag_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_phase <= FLAG_IDLE;
            flag_sector <= '0;
        end else if (occasion_start) begin
            flag_phase <= FLAG_IDLE;
        end else begin
            case (flag_phase)
                FLAG_IDLE: begin
                    if (flag_pick_valid) begin
                        flag_phase <= LOAD;
                        flag_sector <= flag_pick;
                    end
                end
                LOAD: begin
                    flag_phase <= AVERAGE_LOW;
                end
                AVERAGE_LOW: begin
                    flag_phase <= AVERAGE_HIGH;
                end
                AVERAGE_HIGH: begin
                    flag_phase <= PRODUCT;
                end
                PRODUCT: begin
                    flag_phase <= PRODUCT_LOW;
                end
                PRODUCT_LOW: begin
                    flag_phase <= PRODUCT_HIGH;
                end
                PRODUCT_HIGH: begin
                    flag_phase <= FLAGS;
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

    // the flagged sector's context
    logic [2:0][37:0] average;
    logic      [37:0] band_sum_flagged;
    logic      [37:0] average_flagged;
    logic             first_flagged;

    always_comb begin
        band_sum_flagged = band_sum[0];
        average_flagged = average[0];
        first_flagged = group_first[0];
        for (int s = 1; s < SECTORS; s++) begin
            if (flag_sector == 2'(s)) begin
                band_sum_flagged = band_sum[s];
                average_flagged = average[s];
                first_flagged = group_first[s];
            end
        end
    end

    // The new average is (band_sum + 7 * avg) >> 3, which equals avg + ((band_sum - avg) >>> 3).
    // It is formed as band_sum + 8 * avg + ~avg + 1 from three rows, and the product with the
    // threshold from eight; each pair of rows is then added in two halves.
    logic        [7:0]  threshold_bits;
    logic        [45:0] average_rows_sum;
    logic        [44:0] average_rows_majority;
    logic        [45:0] average_rows_carry;
    logic        [37:0] average_new;
    logic [ROWS-1:0][45:0] product_rows;
    logic        [1:0][45:0] product_pair;
    logic               operand_clock;
    logic        [45:0] operand_save;
    logic        [45:0] operand_carry;
    logic               result_low_clock;
    logic        [20:0] result_low;
    logic               result_clock;
    logic        [45:3] result;

    assign average_rows_sum = 46'(band_sum_flagged) ^ (46'(average_flagged) << 3) ^ ~46'(average_flagged);
    assign average_rows_majority = (45'(band_sum_flagged) & (45'(average_flagged) << 3))
                                 | (45'(band_sum_flagged) & ~45'(average_flagged))
                                 | ((45'(average_flagged) << 3) & ~45'(average_flagged));
    assign average_rows_carry = {average_rows_majority, 1'b1};
    assign average_new = result[40:3];

    always_comb begin
        product_rows = '0;
        for (int k = 0; k < 8; k++) begin
            product_rows[k] = threshold_bits[k] ? 46'(average_new) << k : 46'd0;
        end
    end

    assign product_pair = carry_save(product_rows, 8);

    always_ff @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            threshold_bits <= '0;
        end else if (flag_phase == LOAD) begin
            threshold_bits <= interferer_threshold;
        end
    end

    petalite_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      ((flag_phase == LOAD) | (flag_phase == PRODUCT)),
        .test_enable (test_enable),
        .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock or negedge rst_n) begin
        if (!rst_n) begin
            operand_save <= '0;
            operand_carry <= '0;
        end else if (flag_phase == PRODUCT) begin
            operand_save <= product_pair[0];
            operand_carry <= product_pair[1];
        end else if (first_flagged) begin
            operand_save <= 46'(band_sum_flagged) << 3;
            operand_carry <= '0;
        end else begin
            operand_save <= average_rows_sum;
            operand_carry <= average_rows_carry;
        end
    end

    petalite_clock_gate u_result_low_gate (
        .clk         (clk),
        .enable      ((flag_phase == AVERAGE_LOW) | (flag_phase == PRODUCT_LOW)),
        .test_enable (test_enable),
        .gated_clk   (result_low_clock)
    );

    always_ff @(posedge result_low_clock or negedge rst_n) begin
        if (!rst_n) begin
            result_low <= '0;
        end else begin
            result_low <= 21'(({1'b0, operand_save[22:0]} + {1'b0, operand_carry[22:0]}) >> 3);
        end
    end

    petalite_clock_gate u_result_gate (
        .clk         (clk),
        .enable      ((flag_phase == AVERAGE_HIGH) | (flag_phase == PRODUCT_HIGH)),
        .test_enable (test_enable),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            result <= '0;
        end else begin
            result <= {operand_save[45:23] + operand_carry[45:23] + 23'(result_low[20]), result_low[19:0]};
        end
    end

    // energy words of the flagged sector, tones 0 to 47
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_read <= 1'b0;
        end else if (occasion_start) begin
            flag_read <= 1'b0;
        end else if (flag_start) begin
            flag_read <= 1'b1;
        end else if (flag_read && flag_read_tone == 6'd47) begin
            flag_read <= 1'b0;
        end
    end

    always_ff @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            flag_read_tone <= '0;
        end else if (flag_start && !occasion_start) begin
            flag_read_tone <= '0;
        end else if (flag_read && !occasion_start) begin
            flag_read_tone <= flag_read_tone + 6'd1;
        end
    end

    // Compare each energy read back: E * 768 > T * avg is 3 * E > (T * avg) >> 8, that is
    // E + 2 * E + ~reference >= 0 in 39 bits. The three rows are reduced to two and their sign
    // is found in two halves.
    logic        [4:0]  flag_data;
    logic        [31:0] flag_word;
    logic               flag_energy_clock;
    logic        [31:0] flag_energy;
    logic        [38:0] compare_reference;
    logic        [38:0] compare_sum;
    logic        [38:0] compare_carry;
    logic               compare_clock;
    logic               compare_low_carry;
    logic        [18:0] compare_sum_upper;
    logic        [18:0] compare_carry_upper;
    logic               flag;
    logic               flag_valid;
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
            flag_data <= '0;
        end else begin
            flag_data <= {flag_data[3:0], flag_read} & {5{~occasion_start}};
        end
    end

    petalite_clock_gate u_flag_energy_gate (
        .clk         (clk),
        .enable      (flag_data[1]),
        .test_enable (test_enable),
        .gated_clk   (flag_energy_clock)
    );

    always_ff @(posedge flag_energy_clock or negedge rst_n) begin
        if (!rst_n) begin
            flag_energy <= '0;
        end else begin
            flag_energy <= flag_word;
        end
    end

    assign compare_reference = ~{1'b0, result[45:8]};
    assign compare_sum = 39'(flag_energy) ^ (39'(flag_energy) << 1) ^ compare_reference;
    assign compare_carry = ((39'(flag_energy) & (39'(flag_energy) << 1)) | (39'(flag_energy) & compare_reference)
                         | ((39'(flag_energy) << 1) & compare_reference)) << 1;

    petalite_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (flag_data[2]),
        .test_enable (test_enable),
        .gated_clk   (compare_clock)
    );

    always_ff @(posedge compare_clock or negedge rst_n) begin
        if (!rst_n) begin
            compare_low_carry <= 1'b0;
            compare_sum_upper <= '0;
            compare_carry_upper <= '0;
        end else begin
            compare_low_carry <= 1'(({1'b0, compare_sum[19:0]} + {1'b0, compare_carry[19:0]}) >> 20);
            compare_sum_upper <= compare_sum[38:20];
            compare_carry_upper <= compare_carry[38:20];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag <= 1'b0;
        end else begin
            flag <= (threshold_bits != 8'd0) & ~1'((compare_sum_upper + compare_carry_upper + 19'(compare_low_carry)) >> 18);
        end
    end

    assign flag_valid = flag_data[4];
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
            if (flag_start) begin
                flag_count <= '0;
            end else if (flag_valid) begin
                flag_count <= flag_count + 6'd1;
            end
        end
    end

    // per sector: band sum, average and flag registers
    for (genvar s = 0; s < SECTORS; s++) begin : g_sector
        logic        band_lower_clock;
        logic        band_upper_clock;
        logic        average_clock;
        logic        current_clock;
        logic        previous_clock;
        logic        flag_here;
        logic [18:0] band_lower_here;
        logic [18:0] band_upper_here;
        logic [37:0] average_here;
        logic [47:0] current_here;
        logic [47:0] previous_here;

        assign flag_here = flag_sector == 2'(s);

        petalite_clock_gate u_band_lower_gate (
            .clk         (clk),
            .enable      (write_enable[s]),
            .test_enable (test_enable),
            .gated_clk   (band_lower_clock)
        );

        always_ff @(posedge band_lower_clock or negedge rst_n) begin
            if (!rst_n) begin
                band_lower_here <= '0;
            end else begin
                band_lower_here <= band_lower_next[18:0];
            end
        end

        petalite_clock_gate u_band_upper_gate (
            .clk         (clk),
            .enable      (band_upper_enable[s]),
            .test_enable (test_enable),
            .gated_clk   (band_upper_clock)
        );

        always_ff @(posedge band_upper_clock or negedge rst_n) begin
            if (!rst_n) begin
                band_upper_here <= '0;
            end else begin
                band_upper_here <= band_upper_next;
            end
        end

        assign band_sum[s] = {band_upper_here, band_lower_here};

        petalite_clock_gate u_average_gate (
            .clk         (clk),
            .enable      ((flag_phase == PRODUCT) & flag_here),
            .test_enable (test_enable),
            .gated_clk   (average_clock)
        );

        always_ff @(posedge average_clock or negedge rst_n) begin
            if (!rst_n) begin
                average_here <= '0;
            end else begin
                average_here <= average_new;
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
            .enable      (flag_start & flag_here),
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

endmodule
