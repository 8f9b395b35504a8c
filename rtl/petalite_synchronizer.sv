// Two-flop synchronizer for one domain's in-reset state, seen in the other domain
//
// It has no reset. Cleared by the reset of the domain that reads it, it would show "the other
// domain out of reset" while that reset is low and for two edges after it, and a strobe or an
// access in those edges would pass although the other domain is still in reset. Both clocks run
// while either reset is asserted, and every reset lasts longer than two edges of either clock,
// so q follows d the whole time and has settled before any reset is released.

module petalite_synchronizer (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic first_stage;

    always_ff @(posedge clk) begin
        first_stage <= d;
        q <= first_stage;
    end

endmodule
