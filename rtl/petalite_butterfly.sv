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
    localparam logic [31:0] ROW_CONSTANT = 32'h5558_2000;

    logic        [31:0]           twiddle;
    logic                         quarter_turn;
    logic signed [15:0]           minuend_real;
    logic signed [15:0]           subtrahend_real;
    logic signed [15:0]           minuend_imag;
    logic signed [15:0]           subtrahend_imag;
    logic        [17:0]           total_operand [4];
    logic        [17:0]           total_partial_sum;
    logic        [17:0]           total_partial_carry;
    logic        [17:0]           total_sum;
    logic        [17:0]           total_carry;
    logic signed [15:0]           early_sum_real;
    logic signed [15:0]           early_sum_imag;
    logic signed [16:0]           difference_real;
    logic signed [16:0]           difference_imag;
    logic signed [17:0]           difference_total;
    logic        [15:0]           cosine;
    logic        [15:0]           cosine_plus_sine;
    logic        [15:0]           sine_minus_cosine;
    logic        [7:0][2:0]       shared_digits;
    logic        [7:0][2:0]       real_digits;
    logic        [7:0][2:0]       imag_digits;
    logic        [ROWS-1:0][31:0] real_rows;
    logic        [ROWS-1:0][31:0] imag_rows;
    logic        [1:0][31:0]      real_reduced;
    logic        [1:0][31:0]      imag_reduced;
    logic signed [15:0]           late_sum_real;
    logic signed [15:0]           late_sum_imag;
    logic        [31:0]           real_sum_vector;
    logic        [31:0]           real_carry_vector;
    logic        [31:0]           imag_sum_vector;
    logic        [31:0]           imag_carry_vector;

    function automatic logic signed [15:0] saturate_sum(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -17'sd32768) begin
            return 16'sh8000;
        end
        return value[15:0];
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

    // carry-save reduction to two rows, three rows into two per level
    function automatic logic [1:0][31:0] reduce_rows(input logic [ROWS-1:0][31:0] rows);
        logic [ROWS-1:0][31:0] work;
        logic [31:0]           partial_sum;
        logic [31:0]           partial_carry;
        int                    count;
        int                    next;
        work = rows;
        count = ROWS;
        for (int level = 0; level < 8; level++) begin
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
        return {work[1], work[0]};
    endfunction

    // final addition as carry-select on bits 31..14, then saturation
    function automatic logic signed [15:0] round_rotated(input logic [31:0] sum_vector, input logic [31:0] carry_vector);
        logic               low_carry;
        logic        [17:0] high_plain;
        logic        [17:0] high_plus;
        logic signed [17:0] high;
        low_carry = 1'((15'(sum_vector[13:0]) + 15'(carry_vector[13:0])) >> 14);
        high_plain = sum_vector[31:14] + carry_vector[31:14];
        high_plus = sum_vector[31:14] + carry_vector[31:14] + 18'd1;
        high = low_carry ? high_plus : high_plain;
        if (high > 18'sd32767) begin
            return 16'sh7fff;
        end
        if (high < -18'sd32768) begin
            return 16'sh8000;
        end
        return high[15:0];
    endfunction

    // twiddle W(k) = {C(k), S(k)} in Q1.14 for k = 0..31, the first 32 lines printed by model/twiddles.py
    always_comb begin
        case (twiddle_index[4:0])
            5'd0: twiddle = {16'h4000, 16'h0000};  // 16384 0
            5'd1: twiddle = {16'h3fec, 16'h0324};  // 16364 804
            5'd2: twiddle = {16'h3fb1, 16'h0646};  // 16305 1606
            5'd3: twiddle = {16'h3f4f, 16'h0964};  // 16207 2404
            5'd4: twiddle = {16'h3ec5, 16'h0c7c};  // 16069 3196
            5'd5: twiddle = {16'h3e15, 16'h0f8d};  // 15893 3981
            5'd6: twiddle = {16'h3d3f, 16'h1294};  // 15679 4756
            5'd7: twiddle = {16'h3c42, 16'h1590};  // 15426 5520
            5'd8: twiddle = {16'h3b21, 16'h187e};  // 15137 6270
            5'd9: twiddle = {16'h39db, 16'h1b5d};  // 14811 7005
            5'd10: twiddle = {16'h3871, 16'h1e2b};  // 14449 7723
            5'd11: twiddle = {16'h36e5, 16'h20e7};  // 14053 8423
            5'd12: twiddle = {16'h3537, 16'h238e};  // 13623 9102
            5'd13: twiddle = {16'h3368, 16'h2620};  // 13160 9760
            5'd14: twiddle = {16'h3179, 16'h289a};  // 12665 10394
            5'd15: twiddle = {16'h2f6c, 16'h2afb};  // 12140 11003
            5'd16: twiddle = {16'h2d41, 16'h2d41};  // 11585 11585
            5'd17: twiddle = {16'h2afb, 16'h2f6c};  // 11003 12140
            5'd18: twiddle = {16'h289a, 16'h3179};  // 10394 12665
            5'd19: twiddle = {16'h2620, 16'h3368};  // 9760 13160
            5'd20: twiddle = {16'h238e, 16'h3537};  // 9102 13623
            5'd21: twiddle = {16'h20e7, 16'h36e5};  // 8423 14053
            5'd22: twiddle = {16'h1e2b, 16'h3871};  // 7723 14449
            5'd23: twiddle = {16'h1b5d, 16'h39db};  // 7005 14811
            5'd24: twiddle = {16'h187e, 16'h3b21};  // 6270 15137
            5'd25: twiddle = {16'h1590, 16'h3c42};  // 5520 15426
            5'd26: twiddle = {16'h1294, 16'h3d3f};  // 4756 15679
            5'd27: twiddle = {16'h0f8d, 16'h3e15};  // 3981 15893
            5'd28: twiddle = {16'h0c7c, 16'h3ec5};  // 3196 16069
            5'd29: twiddle = {16'h0964, 16'h3f4f};  // 2404 16207
            5'd30: twiddle = {16'h0646, 16'h3fb1};  // 1606 16305
            5'd31: twiddle = {16'h0324, 16'h3fec};  // 804 16364
        endcase
    end

    // Since W(k + 32) = j W(k) holds exactly in the rounded table, k >= 32 turns the difference
    // by a quarter (d becomes j d) and uses W(k - 32).
    assign quarter_turn = twiddle_index[5];
    assign minuend_real = quarter_turn ? b_imag : a_real;
    assign subtrahend_real = quarter_turn ? a_imag : b_real;
    assign minuend_imag = quarter_turn ? a_real : a_imag;
    assign subtrahend_imag = quarter_turn ? b_real : b_imag;

    // dr + di as two carry-save levels and one adder, the two carry LSBs add the +2 of the negations
    assign total_operand[0] = 18'(minuend_real);
    assign total_operand[1] = ~18'(subtrahend_real);
    assign total_operand[2] = 18'(minuend_imag);
    assign total_operand[3] = ~18'(subtrahend_imag);
    assign total_partial_sum = total_operand[0] ^ total_operand[1] ^ total_operand[2];
    assign total_partial_carry = {(total_operand[0][16:0] & total_operand[1][16:0])
                                | (total_operand[0][16:0] & total_operand[2][16:0])
                                | (total_operand[1][16:0] & total_operand[2][16:0]), 1'b1};
    assign total_sum = total_partial_sum ^ total_partial_carry ^ total_operand[3];
    assign total_carry = {(total_partial_sum[16:0] & total_partial_carry[16:0])
                        | (total_partial_sum[16:0] & total_operand[3][16:0])
                        | (total_partial_carry[16:0] & total_operand[3][16:0]), 1'b1};

    // add, subtract and look up the twiddle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_sum_real <= '0;
            early_sum_imag <= '0;
            difference_real <= '0;
            difference_imag <= '0;
            difference_total <= '0;
            cosine <= '0;
            cosine_plus_sine <= '0;
            sine_minus_cosine <= '0;
        end else begin
            early_sum_real <= saturate_sum(17'(a_real) + 17'(b_real));
            early_sum_imag <= saturate_sum(17'(a_imag) + 17'(b_imag));
            difference_real <= 17'(minuend_real) - 17'(subtrahend_real);
            difference_imag <= 17'(minuend_imag) - 17'(subtrahend_imag);
            difference_total <= total_sum + total_carry;
            cosine <= twiddle[31:16];
            cosine_plus_sine <= twiddle[31:16] + twiddle[15:0];
            sine_minus_cosine <= twiddle[15:0] - twiddle[31:16];
        end
    end

    // Three products in two sums: dt C - di (C + S) = dr C - di S and dt C + dr (S - C) = dr S + di C
    // with dt = dr + di, exact in integers. Each sum is kept as a carry-save pair.
    assign shared_digits = booth_digits(cosine);
    assign real_digits = booth_digits(cosine_plus_sine);
    assign imag_digits = booth_digits(sine_minus_cosine);
    assign real_rows = product_rows(difference_total, shared_digits, 18'(difference_imag), real_digits, 1'b1);
    assign imag_rows = product_rows(difference_total, shared_digits, 18'(difference_real), imag_digits, 1'b0);
    assign real_reduced = reduce_rows(real_rows);
    assign imag_reduced = reduce_rows(imag_rows);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_sum_real <= '0;
            late_sum_imag <= '0;
            real_sum_vector <= '0;
            real_carry_vector <= '0;
            imag_sum_vector <= '0;
            imag_carry_vector <= '0;
        end else begin
            late_sum_real <= early_sum_real;
            late_sum_imag <= early_sum_imag;
            real_sum_vector <= real_reduced[0];
            real_carry_vector <= real_reduced[1];
            imag_sum_vector <= imag_reduced[0];
            imag_carry_vector <= imag_reduced[1];
        end
    end

    // round, shift and saturate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_real <= '0;
            sum_imag <= '0;
            rotated_real <= '0;
            rotated_imag <= '0;
        end else begin
            sum_real <= late_sum_real;
            sum_imag <= late_sum_imag;
            rotated_real <= round_rotated(real_sum_vector, real_carry_vector);
            rotated_imag <= round_rotated(imag_sum_vector, imag_carry_vector);
        end
    end

endmodule
