// Radix-2 transform butterfly

module petalite_butterfly (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] a_real,
    input  logic signed [15:0] a_imag,
    input  logic signed [15:0] b_real,
    input  logic signed [15:0] b_imag,
    input  logic        [5:0]  twiddle_index,
    output logic signed [15:0] sum_real,
    output logic signed [15:0] sum_imag,
    output logic signed [15:0] rotated_real,
    output logic signed [15:0] rotated_imag
);

    // Booth rows are 19 bits wide. Inverting their sign bits removes the sign extension, and the
    // constant below adds back -2^18 per row, twice eight rows, together with the rounding 8192.
    localparam int ROWS = 18;
    localparam int LEVELS = 5;
    localparam logic [31:0] ROW_CONSTANT = 32'h5558_2000;

    logic        [2:0][7:0][2:0]  coefficient_digits;
    logic                         quarter_turn;
    logic signed [16:0]           plain_real;
    logic signed [16:0]           plain_imag;
    logic signed [16:0]           negated_imag;
    logic        [17:0]           plain_total;
    logic        [17:0]           turned_total;
    logic signed [15:0]           early_sum_real;
    logic signed [15:0]           early_sum_imag;
    logic signed [16:0]           difference_real;
    logic signed [16:0]           difference_imag;
    logic signed [17:0]           difference_total;
    logic        [7:0][2:0]       shared_digits;
    logic        [7:0][2:0]       real_digits;
    logic        [7:0][2:0]       imag_digits;
    logic        [ROWS-1:0][31:0] real_rows;
    logic        [ROWS-1:0][31:0] imag_rows;
    logic        [2:0][31:0]      real_reduced;
    logic        [2:0][31:0]      imag_reduced;
    logic signed [15:0]           late_sum_real;
    logic signed [15:0]           late_sum_imag;
    logic        [2:0][31:0]      real_vectors;
    logic        [2:0][31:0]      imag_vectors;
    logic signed [15:0]           last_sum_real;
    logic signed [15:0]           last_sum_imag;
    logic        [30:0]           real_partial;
    logic        [30:0]           imag_partial;

    function automatic logic signed [15:0] saturate_sum(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -17'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
    endfunction

    // dr + di = first - second + third - fourth as two carry-save levels and one adder, the two
    // carry LSBs add the +2 of the negations
    function automatic logic [17:0] difference_sum(input logic signed [15:0] first, input logic signed [15:0] second,
                                                   input logic signed [15:0] third, input logic signed [15:0] fourth);
        logic [3:0][17:0] operands;
        logic [17:0]      partial_sum;
        logic [17:0]      partial_carry;
        logic [17:0]      sum;
        logic [17:0]      carry;
        operands = {~18'(fourth), 18'(third), ~18'(second), 18'(first)};
        partial_sum = operands[0] ^ operands[1] ^ operands[2];
        partial_carry = {(operands[0][16:0] & operands[1][16:0]) | (operands[0][16:0] & operands[2][16:0])
                       | (operands[1][16:0] & operands[2][16:0]), 1'b1};
        sum = partial_sum ^ partial_carry ^ operands[3];
        carry = {(partial_sum[16:0] & partial_carry[16:0]) | (partial_sum[16:0] & operands[3][16:0])
               | (partial_carry[16:0] & operands[3][16:0]), 1'b1};
        return sum + carry;
    endfunction

    // radix-4 Booth digits of a 16-bit coefficient, each {negative, one, two}
    function automatic logic [7:0][2:0] booth_digits(input logic [15:0] coefficient);
        logic [16:0]      padded;
        logic [7:0][2:0]  digits;
        logic             high;
        logic             middle;
        logic             low;
        padded = {coefficient, 1'b0};
        for (int digit = 0; digit < 8; digit++) begin
            low = padded[2 * digit];
            middle = padded[2 * digit + 1];
            high = padded[2 * digit + 2];
            digits[digit] = {high, middle ^ low, (high & ~middle & ~low) | (~high & middle & low)};
        end
        return digits;
    endfunction

    // one Booth row with an inverted sign bit, negated when asked
    function automatic logic [18:0] booth_row(input logic [17:0] multiplicand, input logic [2:0] digit,
                                              input logic negate);
        logic [18:0] selected;
        selected = digit[1] ? {multiplicand[17], multiplicand} : (digit[0] ? {multiplicand, 1'b0} : 19'd0);
        selected = selected ^ {19{digit[2] ^ negate}};
        selected[18] = ~selected[18];
        return selected;
    endfunction

    // Rows of first + second or first - second. A negative digit adds its 1 in the free low bits
    // of the next row, and the last two such bits go in one extra row.
    function automatic logic [ROWS-1:0][31:0] product_rows(input logic [17:0] first_multiplicand,
                                                           input logic [7:0][2:0] first_digits,
                                                           input logic [17:0] second_multiplicand,
                                                           input logic [7:0][2:0] second_digits,
                                                           input logic negate_second);
        logic [ROWS-1:0][31:0] rows;
        logic                  first_negative;
        logic                  second_negative;
        rows = '0;
        for (int digit = 0; digit < 8; digit++) begin
            rows[digit] = 32'(booth_row(first_multiplicand, first_digits[digit], 1'b0)) << (2 * digit);
            rows[8 + digit] = 32'(booth_row(second_multiplicand, second_digits[digit], negate_second)) << (2 * digit);
        end
        for (int digit = 0; digit < 8; digit++) begin
            first_negative = first_digits[digit][2];
            second_negative = second_digits[digit][2] ^ negate_second;
            if (digit < 7) begin
                rows[digit + 1][2 * digit] = first_negative;
                rows[9 + digit][2 * digit] = second_negative;
            end else begin
                rows[16][2 * digit] = first_negative ^ second_negative;
                rows[16][2 * digit + 1] = first_negative & second_negative;
            end
        end
        rows[17] = ROW_CONSTANT;
        return rows;
    endfunction

    // carry-save reduction, three rows into two per level, 18 rows to 12, 8, 6, 4 and 3
    function automatic logic [2:0][31:0] reduce_rows(input logic [ROWS-1:0][31:0] rows);
        logic [ROWS-1:0][31:0] work;
        logic [31:0]           partial_sum;
        logic [31:0]           partial_carry;
        int                    count;
        int                    next;
        work = rows;
        count = ROWS;
        for (int level = 0; level < LEVELS; level++) begin
            next = 0;
            for (int index = 0; index < ROWS; index += 3) begin
                if (index + 2 < count) begin
                    partial_sum = work[index] ^ work[index + 1] ^ work[index + 2];
                    partial_carry = ((work[index] & work[index + 1]) | (work[index] & work[index + 2])
                                  | (work[index + 1] & work[index + 2])) << 1;
                    work[next] = partial_sum;
                    work[next + 1] = partial_carry;
                    next = next + 2;
                end else if (index < count) begin
                    work[next] = work[index];
                    next = next + 1;
                    if (index + 1 < count) begin
                        work[next] = work[index + 1];
                        next = next + 1;
                    end
                end
            end
            count = next;
        end
        return {work[2], work[1], work[0]};
    endfunction

    // Last carry-save level and the carry-propagate add of bits 19..0, whose bits 13..0 only give
    // a carry. The result is {carry into bit 20, bits 19..14, high sum row, high carry row}.
    function automatic logic [30:0] add_low(input logic [2:0][31:0] vectors);
        logic [31:0] sum_vector;
        logic [31:0] carry_vector;
        logic [6:0]  low;
        sum_vector = vectors[0] ^ vectors[1] ^ vectors[2];
        carry_vector = ((vectors[0] & vectors[1]) | (vectors[0] & vectors[2]) | (vectors[1] & vectors[2])) << 1;
        low = 7'((21'(sum_vector[19:0]) + 21'(carry_vector[19:0])) >> 14);
        return {low, sum_vector[31:20], carry_vector[31:20]};
    endfunction

    // Add of bits 31..20, then saturation of bits 31..14. The low carry enters through an extra bit
    // below the operands, so the add maps to one adder rather than an adder and an incrementer.
    function automatic logic signed [15:0] add_high(input logic [30:0] partial);
        logic        [11:0] high;
        logic signed [17:0] total;
        high = 12'(({partial[23:12], 1'b1} + {partial[11:0], partial[30]}) >> 1);
        total = {high, partial[29:24]};
        if (total > 18'sd32767) begin
            return 16'sh7fff;
        end
        if (total < -18'sd32768) begin
            return 16'sh8000;
        end
        return total[15:0];
    endfunction

    // Booth digits of C, C + S and S - C, the coefficients of the three products
    function automatic logic [2:0][7:0][2:0] twiddle_digits(input logic [15:0] cosine, input logic [15:0] sine);
        return {booth_digits(sine - cosine), booth_digits(cosine + sine), booth_digits(cosine)};
    endfunction

    // Twiddle W(k) = C(k) + j S(k) in Q1.14 for k = 0..31, the first 32 lines printed by
    // model/twiddles.py. Every line folds to constants, so the lookup is a table of digits.
    always_comb begin
        case (twiddle_index[4:0])
            5'd0: coefficient_digits = twiddle_digits(16'h4000, 16'h0000);  // 16384 0
            5'd1: coefficient_digits = twiddle_digits(16'h3fec, 16'h0324);  // 16364 804
            5'd2: coefficient_digits = twiddle_digits(16'h3fb1, 16'h0646);  // 16305 1606
            5'd3: coefficient_digits = twiddle_digits(16'h3f4f, 16'h0964);  // 16207 2404
            5'd4: coefficient_digits = twiddle_digits(16'h3ec5, 16'h0c7c);  // 16069 3196
            5'd5: coefficient_digits = twiddle_digits(16'h3e15, 16'h0f8d);  // 15893 3981
            5'd6: coefficient_digits = twiddle_digits(16'h3d3f, 16'h1294);  // 15679 4756
            5'd7: coefficient_digits = twiddle_digits(16'h3c42, 16'h1590);  // 15426 5520
            5'd8: coefficient_digits = twiddle_digits(16'h3b21, 16'h187e);  // 15137 6270
            5'd9: coefficient_digits = twiddle_digits(16'h39db, 16'h1b5d);  // 14811 7005
            5'd10: coefficient_digits = twiddle_digits(16'h3871, 16'h1e2b);  // 14449 7723
            5'd11: coefficient_digits = twiddle_digits(16'h36e5, 16'h20e7);  // 14053 8423
            5'd12: coefficient_digits = twiddle_digits(16'h3537, 16'h238e);  // 13623 9102
            5'd13: coefficient_digits = twiddle_digits(16'h3368, 16'h2620);  // 13160 9760
            5'd14: coefficient_digits = twiddle_digits(16'h3179, 16'h289a);  // 12665 10394
            5'd15: coefficient_digits = twiddle_digits(16'h2f6c, 16'h2afb);  // 12140 11003
            5'd16: coefficient_digits = twiddle_digits(16'h2d41, 16'h2d41);  // 11585 11585
            5'd17: coefficient_digits = twiddle_digits(16'h2afb, 16'h2f6c);  // 11003 12140
            5'd18: coefficient_digits = twiddle_digits(16'h289a, 16'h3179);  // 10394 12665
            5'd19: coefficient_digits = twiddle_digits(16'h2620, 16'h3368);  // 9760 13160
            5'd20: coefficient_digits = twiddle_digits(16'h238e, 16'h3537);  // 9102 13623
            5'd21: coefficient_digits = twiddle_digits(16'h20e7, 16'h36e5);  // 8423 14053
            5'd22: coefficient_digits = twiddle_digits(16'h1e2b, 16'h3871);  // 7723 14449
            5'd23: coefficient_digits = twiddle_digits(16'h1b5d, 16'h39db);  // 7005 14811
            5'd24: coefficient_digits = twiddle_digits(16'h187e, 16'h3b21);  // 6270 15137
            5'd25: coefficient_digits = twiddle_digits(16'h1590, 16'h3c42);  // 5520 15426
            5'd26: coefficient_digits = twiddle_digits(16'h1294, 16'h3d3f);  // 4756 15679
            5'd27: coefficient_digits = twiddle_digits(16'h0f8d, 16'h3e15);  // 3981 15893
            5'd28: coefficient_digits = twiddle_digits(16'h0c7c, 16'h3ec5);  // 3196 16069
            5'd29: coefficient_digits = twiddle_digits(16'h0964, 16'h3f4f);  // 2404 16207
            5'd30: coefficient_digits = twiddle_digits(16'h0646, 16'h3fb1);  // 1606 16305
            5'd31: coefficient_digits = twiddle_digits(16'h0324, 16'h3fec);  // 804 16364
        endcase
    end

    // Since W(k + 32) = j W(k) holds exactly in the rounded table, k >= 32 turns the difference
    // by a quarter (d becomes j d, so dr becomes -di and di becomes dr) and uses W(k - 32). Both
    // forms are computed and the quarter turn selects last, because it fans out over all of them.
    assign quarter_turn = twiddle_index[5];
    assign plain_real = 17'(a_real) - 17'(b_real);
    assign plain_imag = 17'(a_imag) - 17'(b_imag);
    assign negated_imag = 17'(b_imag) - 17'(a_imag);
    assign plain_total = difference_sum(a_real, b_real, a_imag, b_imag);
    assign turned_total = difference_sum(a_real, b_real, b_imag, a_imag);

    // add, subtract and look up the twiddle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_sum_real <= '0;
            early_sum_imag <= '0;
            difference_real <= '0;
            difference_imag <= '0;
            difference_total <= '0;
            shared_digits <= '0;
            real_digits <= '0;
            imag_digits <= '0;
        end else begin
            early_sum_real <= saturate_sum(17'(a_real) + 17'(b_real));
            early_sum_imag <= saturate_sum(17'(a_imag) + 17'(b_imag));
            difference_real <= quarter_turn ? negated_imag : plain_real;
            difference_imag <= quarter_turn ? plain_real : plain_imag;
            difference_total <= quarter_turn ? turned_total : plain_total;
            shared_digits <= coefficient_digits[0];
            real_digits <= coefficient_digits[1];
            imag_digits <= coefficient_digits[2];
        end
    end

    // Three products in two sums: dt C - di (C + S) = dr C - di S and dt C + dr (S - C) = dr S + di C
    // with dt = dr + di, exact in integers. Booth rows, then the carry-save tree down to three rows.
    assign real_rows = product_rows(difference_total, shared_digits, 18'(difference_imag), real_digits, 1'b1);
    assign imag_rows = product_rows(difference_total, shared_digits, 18'(difference_real), imag_digits, 1'b0);
    assign real_reduced = reduce_rows(real_rows);
    assign imag_reduced = reduce_rows(imag_rows);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_sum_real <= '0;
            late_sum_imag <= '0;
            real_vectors <= '0;
            imag_vectors <= '0;
        end else begin
            late_sum_real <= early_sum_real;
            late_sum_imag <= early_sum_imag;
            real_vectors <= real_reduced;
            imag_vectors <= imag_reduced;
        end
    end

    // add the low parts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_sum_real <= '0;
            last_sum_imag <= '0;
            real_partial <= '0;
            imag_partial <= '0;
        end else begin
            last_sum_real <= late_sum_real;
            last_sum_imag <= late_sum_imag;
            real_partial <= add_low(real_vectors);
            imag_partial <= add_low(imag_vectors);
        end
    end

    // add the high parts and saturate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_real <= '0;
            sum_imag <= '0;
            rotated_real <= '0;
            rotated_imag <= '0;
        end else begin
            sum_real <= last_sum_real;
            sum_imag <= last_sum_imag;
            rotated_real <= add_high(real_partial);
            rotated_imag <= add_high(imag_partial);
        end
    end

endmodule
