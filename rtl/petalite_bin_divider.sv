// Bin divider, two quotient bits per cycle

module petalite_bin_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               start,
    input  logic signed [26:0] real_sum,
    input  logic signed [26:0] imag_sum,
    input  logic        [9:0]  count,
    output logic               ready,
    output logic               result_valid,
    input  logic               result_accept,
    output logic signed [26:0] real_quotient,
    output logic signed [26:0] imag_quotient,
    output logic        [26:0] magnitude_bits,
    output logic               count_nonzero
);

    localparam logic [3:0] LAST_STEP = 4'd13;

    logic        busy;
    logic [3:0]  step;
    logic [9:0]  divisor;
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

    // two restoring steps, returns {remainder, quotient bits}
    function automatic logic [11:0] divide_twice(input logic [9:0] remainder, input logic [1:0] dividend_bits,
                                                 input logic [9:0] divisor_value);
        logic [10:0] trial;
        logic [9:0]  partial;
        logic        first_bit;
        logic        second_bit;
        trial = {remainder, dividend_bits[1]};
        first_bit = trial >= {1'b0, divisor_value};
        partial = first_bit ? 10'(trial - {1'b0, divisor_value}) : trial[9:0];
        trial = {partial, dividend_bits[0]};
        second_bit = trial >= {1'b0, divisor_value};
        partial = second_bit ? 10'(trial - {1'b0, divisor_value}) : trial[9:0];
        return {partial, first_bit, second_bit};
    endfunction

    assign real_magnitude = 27'(real_sum[26] ? -real_sum : real_sum);
    assign imag_magnitude = 27'(imag_sum[26] ? -imag_sum : imag_sum);
    assign real_next = divide_twice(real_remainder, real_work[27:26], divisor);
    assign imag_next = divide_twice(imag_remainder, imag_work[27:26], divisor);
    assign ready = !busy && (!result_valid || result_accept);

    // a zero count divides zero by one, so the quotient is zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
            result_valid <= 1'b0;
            divisor <= '0;
            count_nonzero <= 1'b0;
            real_negative <= 1'b0;
            imag_negative <= 1'b0;
            real_work <= '0;
            imag_work <= '0;
            real_remainder <= '0;
            imag_remainder <= '0;
        end else if (clear) begin
            busy <= 1'b0;
            result_valid <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            step <= '0;
            result_valid <= 1'b0;
            divisor <= (count == 10'd0) ? 10'd1 : count;
            count_nonzero <= count != 10'd0;
            real_negative <= real_sum[26];
            imag_negative <= imag_sum[26];
            real_work <= (count == 10'd0) ? 28'd0 : {1'b0, real_magnitude};
            imag_work <= (count == 10'd0) ? 28'd0 : {1'b0, imag_magnitude};
            real_remainder <= '0;
            imag_remainder <= '0;
        end else if (busy) begin
            real_work <= {real_work[25:0], real_next[1:0]};
            imag_work <= {imag_work[25:0], imag_next[1:0]};
            real_remainder <= real_next[11:2];
            imag_remainder <= imag_next[11:2];
            step <= step + 4'd1;
            if (step == LAST_STEP) begin
                busy <= 1'b0;
                result_valid <= 1'b1;
            end
        end else if (result_accept) begin
            result_valid <= 1'b0;
        end
    end

    // restore the signs, the top quotient bit is always zero
    assign real_quotient = real_negative ? -signed'(real_work[26:0]) : signed'(real_work[26:0]);
    assign imag_quotient = imag_negative ? -signed'(imag_work[26:0]) : signed'(imag_work[26:0]);
    assign magnitude_bits = real_work[26:0] | imag_work[26:0];

endmodule
