// Bin divider, two quotient bits per cycle

module petalite_bin_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               clear,
    input  logic               start,
    input  logic signed [26:0] real_sum,
    input  logic signed [26:0] imag_sum,
    input  logic        [9:0]  count,
    output logic               ready,
    input  logic               restore_enable,
    output logic               restoring,
    output logic               result_valid,
    input  logic               result_accept,
    output logic signed [26:0] real_quotient,
    output logic signed [26:0] imag_quotient,
    output logic        [26:0] magnitude_bits,
    output logic               count_nonzero
);

    localparam logic [3:0] LAST_STEP = 4'd13;

    logic        busy;
    logic        restore_pending;
    logic        restore_high;
    logic [3:0]  step;
    logic [9:0]  divisor;
    logic [11:0] divisor_triple;
    logic [9:0]  first_divisor;
    logic        real_negative;
    logic        imag_negative;
    logic [27:0] real_work;
    logic [27:0] imag_work;
    logic [9:0]  real_remainder;
    logic [9:0]  imag_remainder;
    logic [26:0] real_magnitude;
    logic [26:0] imag_magnitude;
    logic [11:0] real_next;
    logic [11:0] imag_next;
    logic        work_enable;
    logic        work_clk;

    // One radix-4 restoring step, returns {remainder, quotient bits}. The three trial subtractions
    // run side by side, so the step is one subtraction deep rather than two in a row. A trial stays
    // below four divisors, so a difference that is taken is below the divisor and has its top three
    // bits clear.
    function automatic logic [11:0] divide_step(input logic [9:0] remainder, input logic [1:0] dividend_bits,
                                                input logic [9:0] divisor_value, input logic [11:0] triple_value);
        logic [11:0] trial;
        logic [12:0] less_once;
        logic [12:0] less_twice;
        logic [12:0] less_thrice;
        trial = {remainder, dividend_bits};
        less_once = {1'b0, trial} - {3'd0, divisor_value};
        less_twice = {1'b0, trial} - {2'd0, divisor_value, 1'b0};
        less_thrice = {1'b0, trial} - {1'b0, triple_value};
        if (less_thrice[12:10] == 3'd0) begin
            return {less_thrice[9:0], 2'd3};
        end
        if (less_twice[12:10] == 3'd0) begin
            return {less_twice[9:0], 2'd2};
        end
        if (less_once[12:10] == 3'd0) begin
            return {less_once[9:0], 2'd1};
        end
        return {trial[9:0], 2'd0};
    endfunction

    assign real_magnitude = 27'(real_sum[26] ? -real_sum : real_sum);
    assign imag_magnitude = 27'(imag_sum[26] ? -imag_sum : imag_sum);
    assign first_divisor = (count == 10'd0) ? 10'd1 : count;
    assign real_next = divide_step(real_remainder, real_work[27:26], divisor, divisor_triple);
    assign imag_next = divide_step(imag_remainder, imag_work[27:26], divisor, divisor_triple);
    assign restoring = restore_pending && restore_enable;
    assign ready = !busy && !restore_pending && !restore_high && (!result_valid || result_accept);

    // A zero count divides zero by one, so the quotient is zero. The last step leaves the magnitudes
    // in the work registers, and the signs are restored in place over two more cycles, bits 13..0
    // first and then bits 26..14, to keep each carry chain short. The high half takes the carry of
    // the low half, which is set when the negated low half is zero.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            restore_pending <= 1'b0;
            restore_high <= 1'b0;
            result_valid <= 1'b0;
        end else if (clear) begin
            busy <= 1'b0;
            restore_pending <= 1'b0;
            restore_high <= 1'b0;
            result_valid <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            result_valid <= 1'b0;
        end else if (busy) begin
            if (step == LAST_STEP) begin
                busy <= 1'b0;
                restore_pending <= 1'b1;
            end
        end else if (restoring) begin
            restore_pending <= 1'b0;
            restore_high <= 1'b1;
        end else if (restore_high) begin
            restore_high <= 1'b0;
            result_valid <= 1'b1;
        end else if (result_accept) begin
            result_valid <= 1'b0;
        end
    end

    // clock the operands and quotients only while a division runs
    assign work_enable = !clear && (start || busy || restoring || restore_high);

    petalite_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (work_enable),
        .test_enable (test_enable),
        .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
            divisor <= '0;
            divisor_triple <= '0;
            count_nonzero <= 1'b0;
            real_negative <= 1'b0;
            imag_negative <= 1'b0;
            real_work <= '0;
            imag_work <= '0;
            real_remainder <= '0;
            imag_remainder <= '0;
        end else if (start) begin
            step <= '0;
            divisor <= first_divisor;
            divisor_triple <= 12'(first_divisor) + {1'b0, first_divisor, 1'b0};
            count_nonzero <= count != 10'd0;
            real_negative <= real_sum[26];
            imag_negative <= imag_sum[26];
            real_work <= (count == 10'd0) ? 28'd0 : {1'b0, real_magnitude};
            imag_work <= (count == 10'd0) ? 28'd0 : {1'b0, imag_magnitude};
            real_remainder <= '0;
            imag_remainder <= '0;
        end else if (busy) begin
            step <= step + 4'd1;
            real_work <= {real_work[25:0], real_next[1:0]};
            imag_work <= {imag_work[25:0], imag_next[1:0]};
            real_remainder <= real_next[11:2];
            imag_remainder <= imag_next[11:2];
        end else if (restoring) begin
            real_work[13:0] <= real_negative ? 14'(-real_work[13:0]) : real_work[13:0];
            imag_work[13:0] <= imag_negative ? 14'(-imag_work[13:0]) : imag_work[13:0];
        end else begin
            real_work[26:14] <= real_negative ? ~real_work[26:14] + 13'(real_work[13:0] == 14'd0) : real_work[26:14];
            imag_work[26:14] <= imag_negative ? ~imag_work[26:14] + 13'(imag_work[13:0] == 14'd0) : imag_work[26:14];
        end
    end

    // the top quotient bit is always zero
    assign real_quotient = signed'(real_work[26:0]);
    assign imag_quotient = signed'(imag_work[26:0]);
    assign magnitude_bits = real_work[26:0] | imag_work[26:0];

endmodule
