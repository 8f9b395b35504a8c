// Hop-difference bin bank

module petalite_accumulator_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        flush,
    input  logic        clear_valid,
    input  logic [8:0]  clear_address,
    input  logic        update_valid,
    input  logic [8:0]  update_address,
    // product and count increment follow their update read by one cycle
    input  logic [26:0] update_real,
    input  logic [26:0] update_imag,
    input  logic        update_increment,
    input  logic        search_valid,
    input  logic [8:0]  search_address,
    output logic [26:0] bin_real,
    output logic [26:0] bin_imag,
    output logic [9:0]  bin_count
);

    logic        read_enable;
    logic [8:0]  read_address;
    logic [31:0] real_read_data;
    logic [31:0] imag_read_data;
    logic [31:0] real_word;
    logic [31:0] imag_word;

    logic       read_pending;
    logic [8:0] read_pending_address;
    logic       add_valid;
    logic [8:0] add_address;
    logic       written_last;

    logic        product_clk;
    logic [26:0] product_real;
    logic [26:0] product_imag;
    logic        product_increment;

    logic        forward_clk;
    logic [8:0]  forward_address;
    logic [26:0] forward_real;
    logic [26:0] forward_imag;
    logic        forward_real_top;
    logic        forward_imag_top;
    logic [9:0]  forward_count;
    logic        forward_next;
    logic        forward_hit;
    logic        forward_miss;
    logic        forward_count_hit;

    logic signed [26:0] base_real;
    logic signed [26:0] base_imag;
    logic [9:0]         base_count;
    logic signed [26:0] forward_value_real;
    logic signed [26:0] forward_value_imag;
    logic [27:0]        wide_real;
    logic [27:0]        wide_imag;
    logic               real_overflow;
    logic               imag_overflow;
    logic [26:0]        sum_real;
    logic [26:0]        sum_imag;
    logic [9:0]         sum_count;

    logic        write_enable;
    logic [8:0]  write_address;
    logic [31:0] real_write_data;
    logic [31:0] imag_write_data;

    // port A reads for updates and the search, port B writes
    assign read_enable = update_valid | search_valid;
    assign read_address = update_valid ? update_address : search_address;
    assign write_enable = clear_valid | add_valid;
    assign write_address = clear_valid ? clear_address : add_address;
    assign real_write_data = clear_valid ? 32'd0 : {sum_count[4:0], sum_real};
    assign imag_write_data = clear_valid ? 32'd0 : {sum_count[9:5], sum_imag};

    // port B only writes, so its read data stays open
    // verilator lint_off PINCONNECTEMPTY
    petalite_sram_512x32 u_real (
        .clk          (clk),
        .a_enable     (read_enable),
        .a_write      (1'b0),
        .a_address    (read_address),
        .a_write_data (32'd0),
        .a_read_data  (real_read_data),
        .b_enable     (write_enable),
        .b_write      (1'b1),
        .b_address    (write_address),
        .b_write_data (real_write_data),
        .b_read_data  ()
    );

    petalite_sram_512x32 u_imag (
        .clk          (clk),
        .a_enable     (read_enable),
        .a_write      (1'b0),
        .a_address    (read_address),
        .a_write_data (32'd0),
        .a_read_data  (imag_read_data),
        .b_enable     (write_enable),
        .b_write      (1'b1),
        .b_address    (write_address),
        .b_write_data (imag_write_data),
        .b_read_data  ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // capture the macro outputs with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            real_word <= '0;
            imag_word <= '0;
        end else begin
            real_word <= real_read_data;
            imag_word <= imag_read_data;
        end
    end

    assign bin_real = real_word[26:0];
    assign bin_imag = imag_word[26:0];
    assign bin_count = {imag_word[31:27], real_word[31:27]};

    // track update reads to the add cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_pending_address <= '0;
            add_valid <= 1'b0;
            add_address <= '0;
            written_last <= 1'b0;
        end else if (flush) begin
            read_pending <= 1'b0;
            add_valid <= 1'b0;
            written_last <= 1'b0;
        end else begin
            read_pending <= update_valid;
            read_pending_address <= update_address;
            add_valid <= read_pending;
            add_address <= read_pending_address;
            written_last <= add_valid;
        end
    end

    // Take the last sum instead of the captured word when it was written at or after the read edge.
    // The read that coincides with the write of one address returns undefined data. Only the latest
    // sum is held, so an address must not return within two cycles after a different one. The choice
    // is made a cycle ahead so that the wide select comes from a flip-flop.
    assign forward_next = add_valid ? (add_address == read_pending_address)
                                    : (written_last & (forward_address == read_pending_address));

    // The select is held three times, one per adder, to share its load. The inverted copy keeps
    // synthesis from merging it, and the count's copy leaves out the read, since the count only
    // matters in an add cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_hit <= 1'b0;
            forward_miss <= 1'b1;
            forward_count_hit <= 1'b0;
        end else begin
            forward_hit <= read_pending & forward_next;
            forward_miss <= ~(read_pending & forward_next);
            forward_count_hit <= forward_next;
        end
    end

    // The last sum is held as 28 bits before saturation, to keep the saturation out of the loop,
    // and saturated here, from flip-flops only.
    assign forward_value_real = (forward_real_top ^ forward_real[26]) ? {forward_real_top, {26{~forward_real_top}}}
                                                                      : forward_real;
    assign forward_value_imag = (forward_imag_top ^ forward_imag[26]) ? {forward_imag_top, {26{~forward_imag_top}}}
                                                                      : forward_imag;
    assign base_real = forward_hit ? forward_value_real : real_word[26:0];
    assign base_imag = forward_miss ? imag_word[26:0] : forward_value_imag;
    assign base_count = forward_count_hit ? forward_count : {imag_word[31:27], real_word[31:27]};

    // hold the product next to the adder
    petalite_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_real <= '0;
            product_imag <= '0;
            product_increment <= 1'b0;
        end else begin
            product_real <= update_real;
            product_imag <= update_imag;
            product_increment <= update_increment;
        end
    end

    // Add and saturate. A sum can only overflow toward the sign of the product, so the limit
    // comes from the product register and only the overflow select waits for the carry.
    assign wide_real = 28'(signed'(base_real)) + 28'(signed'(product_real));
    assign wide_imag = 28'(signed'(base_imag)) + 28'(signed'(product_imag));
    assign real_overflow = wide_real[27] ^ wide_real[26];
    assign imag_overflow = wide_imag[27] ^ wide_imag[26];
    assign sum_real = real_overflow ? {product_real[26], {26{~product_real[26]}}} : wide_real[26:0];
    assign sum_imag = imag_overflow ? {product_imag[26], {26{~product_imag[26]}}} : wide_imag[26:0];
    assign sum_count = base_count + {9'd0, product_increment};

    // hold the last written sum
    petalite_clock_gate u_forward_gate (
        .clk         (clk),
        .enable      (add_valid),
        .test_enable (test_enable),
        .gated_clk   (forward_clk)
    );

    always_ff @(posedge forward_clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_address <= '0;
            forward_real <= '0;
            forward_imag <= '0;
            forward_real_top <= 1'b0;
            forward_imag_top <= 1'b0;
            forward_count <= '0;
        end else begin
            forward_address <= add_address;
            forward_real <= wide_real[26:0];
            forward_imag <= wide_imag[26:0];
            forward_real_top <= wide_real[27];
            forward_imag_top <= wide_imag[27];
            forward_count <= sum_count;
        end
    end

endmodule
