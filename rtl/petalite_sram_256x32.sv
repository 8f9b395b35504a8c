// Two-port 256x32 SRAM wrapper

module petalite_sram_256x32 (
    input  logic        clk,
    input  logic        a_enable,
    input  logic        a_write,
    input  logic [7:0]  a_address,
    input  logic [31:0] a_write_data,
    output logic [31:0] a_read_data,
    input  logic        b_enable,
    input  logic        b_write,
    input  logic [7:0]  b_address,
    input  logic [31:0] b_write_data,
    output logic [31:0] b_read_data
);

    // tie byte masks high, BIST off and DLY to 1 as the datasheet requires
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_enable & a_write),
        .A_REN       (a_enable & ~a_write),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}}),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_enable & b_write),
        .B_REN       (b_enable & ~b_write),
        .B_ADDR      (b_address),
        .B_DIN       (b_write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_read_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR ({8{1'b0}}),
        .B_BIST_DIN  ({32{1'b0}}),
        .B_BIST_BM   ({32{1'b0}})
    );

endmodule
