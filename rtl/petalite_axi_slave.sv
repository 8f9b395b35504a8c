// AXI4-Lite slave

module petalite_axi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        access_valid,
    output logic        access_write,
    output logic [9:0]  access_word,
    output logic [24:0] access_write_data,
    output logic [3:0]  access_write_strobe,
    input  logic [31:0] access_read_data,
    input  logic        access_error
);

    localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

    typedef enum logic [2:0] {
        COLLECT,
        READ_ADDRESS,
        ACCESS,
        WRITE_RESPONSE,
        READ_RESPONSE
    } state_t;

    state_t      state;
    logic        address_received;
    logic        data_received;
    logic [1:0]  byte_offset;
    logic        misaligned;
    logic        address_handshake;
    logic        data_handshake;
    logic        read_handshake;
    logic        have_address;
    logic        have_data;
    logic        access_cycle;
    logic        write_pending;
    logic        capture_clk;
    logic        response_clk;

    assign address_handshake = s_axi_awvalid & s_axi_awready;
    assign data_handshake = s_axi_wvalid & s_axi_wready;
    assign read_handshake = s_axi_arvalid & s_axi_arready;
    assign have_address = address_received | address_handshake;
    assign have_data = data_received | data_handshake;
    assign write_pending = address_received | data_received | s_axi_awvalid | s_axi_wvalid;
    assign misaligned = byte_offset != 2'b00;

    // keep a misaligned access away from the registers
    assign access_cycle = state == ACCESS;
    assign access_valid = access_cycle & !misaligned;

    // sequence one transaction at a time, writes ahead of reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= COLLECT;
            address_received <= 1'b0;
            data_received <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            access_write <= 1'b0;
        end else begin
            case (state)
                COLLECT: begin
                    if (have_address && have_data) begin
                        state <= ACCESS;
                        address_received <= 1'b0;
                        data_received <= 1'b0;
                        s_axi_awready <= 1'b0;
                        s_axi_wready <= 1'b0;
                        access_write <= 1'b1;
                    end else if (!write_pending && s_axi_arvalid) begin
                        state <= READ_ADDRESS;
                        s_axi_awready <= 1'b0;
                        s_axi_wready <= 1'b0;
                        s_axi_arready <= 1'b1;
                    end else begin
                        address_received <= have_address;
                        data_received <= have_data;
                        s_axi_awready <= !have_address;
                        s_axi_wready <= !have_data;
                    end
                end
                READ_ADDRESS: begin
                    if (read_handshake) begin
                        state <= ACCESS;
                        s_axi_arready <= 1'b0;
                        access_write <= 1'b0;
                    end
                end
                ACCESS: begin
                    if (access_write) begin
                        state <= WRITE_RESPONSE;
                        s_axi_bvalid <= 1'b1;
                    end else begin
                        state <= READ_RESPONSE;
                        s_axi_rvalid <= 1'b1;
                    end
                end
                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        state <= COLLECT;
                        s_axi_bvalid <= 1'b0;
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                    end
                end
                READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        state <= COLLECT;
                        s_axi_rvalid <= 1'b0;
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                    end
                end
                default: begin
                    state <= COLLECT;
                end
            endcase
        end
    end

    // clock the address and data registers only in a handshake cycle
    petalite_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (address_handshake | read_handshake | data_handshake),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    // capture the address of either channel
    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_word <= '0;
            byte_offset <= 2'b00;
        end else if (address_handshake) begin
            access_word <= s_axi_awaddr[11:2];
            byte_offset <= s_axi_awaddr[1:0];
        end else if (read_handshake) begin
            access_word <= s_axi_araddr[11:2];
            byte_offset <= s_axi_araddr[1:0];
        end
    end

    // capture the write data
    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write_data <= '0;
            access_write_strobe <= '0;
        end else if (data_handshake) begin
            access_write_data <= s_axi_wdata[24:0];
            access_write_strobe <= s_axi_wstrb;
        end
    end

    // register the response of the access cycle
    petalite_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (access_cycle),
        .test_enable (test_enable),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_bresp <= RESPONSE_OKAY;
            s_axi_rresp <= RESPONSE_OKAY;
            s_axi_rdata <= '0;
        end else if (access_write) begin
            s_axi_bresp <= (misaligned || access_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
        end else begin
            s_axi_rresp <= (misaligned || access_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
            s_axi_rdata <= (misaligned || access_error) ? '0 : access_read_data;
        end
    end

endmodule
