// Case bench: plays one occasion of a test case folder into petalite and checks its output
//
// Sign-off runs it as an extra bench of the same top (signoff/petalite.toml, [[extra_bench]]),
// for cases that the main bench does not load. +case=NAME selects tests/cases/NAME/. The bench
// resets both domains, writes OCCASION and THRESHOLDS, strobes, sends every sample of the case
// with random gaps, holds report ready low at random, compares each of the 144 reports with
// reports.hex in order, and then reads REPORTS, FLAGGED, STATUS and IRQ_STATUS over AXI4-Lite.

`timescale 1ns / 1ps

module petalite_case_tb;

    localparam logic [11:0] OCCASION_ADDRESS   = 12'h004;
    localparam logic [11:0] THRESHOLDS_ADDRESS = 12'h008;
    localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h014;
    localparam logic [11:0] STATUS_ADDRESS     = 12'h018;
    localparam logic [11:0] REPORTS_ADDRESS    = 12'h020;
    localparam logic [11:0] FLAGGED_ADDRESS    = 12'h024;
    localparam int          WORDS              = 262144;
    localparam int          REPORTS            = 144;
    localparam int          HANDSHAKE_LIMIT    = 64;
    localparam int          WATCHDOG_CYCLES    = 400000;

    real         period_ns = 8.5106;
    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        axi_rst_n = 1'b1;
    logic        s_sample_tvalid = 1'b0;
    logic [31:0] s_sample_tdata = '0;
    logic [12:0] s_sample_tuser = '0;
    logic        m_report_tready = 1'b0;
    logic        occasion_strobe = 1'b0;
    logic        s_axi_awvalid = 1'b0;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_wvalid = 1'b0;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_bready = 1'b0;
    logic        s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_rready = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    wire         s_sample_tready;
    wire         m_report_tvalid;
    wire  [31:0] m_report_tdata;
    wire         irq;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire  [7:0]  scan_out;

    petalite dut (.*);

    string       name = "energy_carry";
    logic [31:0] settings [0:4];
    logic [47:0] samples [0:WORDS - 1];
    logic [31:0] expected [0:REPORTS - 1];
    int          sample_total;
    int          received = 0;
    int          cycle = 0;
    int unsigned state = 32'h1F2E_3D4C;

    function automatic void stop(input string text);
        $display("[%0d] case %s: %s", cycle, name, text);
        $display("BENCH FAIL case %s: %s", name, text);
        $fatal(1, "bench stopped");
    endfunction

    // xorshift, seeded by +seed
    function automatic int unsigned draw(input int unsigned modulus);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state % modulus;
    endfunction

    // axi_clk is core_clk divided by two, with rising edges aligned
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            core_clk = 1'b1;
            axi_clk = ~axi_clk;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (cycle > WATCHDOG_CYCLES) stop("watchdog: the occasion did not finish");
    end

    // Inputs change on falling core_clk edges; AXI inputs on the one before an axi_clk rising edge
    task automatic axi_edge();
        @(negedge core_clk);
        while (axi_clk) @(negedge core_clk);
    endtask

    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        bit address_done;
        bit data_done;

        axi_edge();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        address_done = 1'b0;
        data_done = 1'b0;
        for (waited = 0; !(address_done && data_done); waited++) begin
            if (waited > HANDSHAKE_LIMIT) stop($sformatf("write of %03h not taken", address));
            @(posedge axi_clk);
            if (s_axi_awready) address_done = 1'b1;
            if (s_axi_wready) data_done = 1'b1;
            axi_edge();
            if (address_done) s_axi_awvalid = 1'b0;
            if (data_done) s_axi_wvalid = 1'b0;
        end
        s_axi_bready = 1'b1;
        for (waited = 0; ; waited++) begin
            if (waited > HANDSHAKE_LIMIT) stop($sformatf("no write response for %03h", address));
            @(posedge axi_clk);
            if (s_axi_bvalid) break;
        end
        if (s_axi_bresp !== 2'b00) stop($sformatf("write of %03h answered %b", address, s_axi_bresp));
        axi_edge();
        s_axi_bready = 1'b0;
    endtask

    task automatic register_read(input logic [11:0] address, output logic [31:0] data);
        int waited;

        axi_edge();
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        for (waited = 0; ; waited++) begin
            if (waited > HANDSHAKE_LIMIT) stop($sformatf("read of %03h not taken", address));
            @(posedge axi_clk);
            if (s_axi_arready) break;
        end
        axi_edge();
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        for (waited = 0; ; waited++) begin
            if (waited > HANDSHAKE_LIMIT) stop($sformatf("no read data for %03h", address));
            @(posedge axi_clk);
            if (s_axi_rvalid) break;
        end
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00) stop($sformatf("read of %03h answered %b", address, s_axi_rresp));
        axi_edge();
        s_axi_rready = 1'b0;
    endtask

    task automatic expect_register(input string what, input logic [11:0] address, input logic [31:0] value);
        logic [31:0] data;

        register_read(address, data);
        if (data !== value) stop($sformatf("%s reads %08h, expected %08h", what, data, value));
        $display("[%0d] case %s: %s %0d", cycle, name, what, data);
    endtask

    // every transferred report against the next line of reports.hex
    always @(posedge core_clk) begin
        if (core_rst_n && m_report_tvalid && m_report_tready) begin
            if (received >= REPORTS) stop("more than 144 reports");
            if (m_report_tdata !== expected[received]) begin
                stop($sformatf("report %0d is %08h, expected %08h", received, m_report_tdata, expected[received]));
            end
            received <= received + 1;
        end
    end

    // report ready is low in one cycle of four on average
    always @(negedge core_clk) m_report_tready = draw(4) != 0;

    task automatic send_all();
        for (int index = 0; index < sample_total; index++) begin
            while (draw(10) == 0) @(negedge core_clk);
            s_sample_tvalid = 1'b1;
            s_sample_tdata = samples[index][47:16];
            s_sample_tuser = samples[index][12:0];
            do @(posedge core_clk); while (!s_sample_tready);
            @(negedge core_clk);
            s_sample_tvalid = 1'b0;
        end
    endtask

    initial begin
        void'($value$plusargs("case=%s", name));
        if ($value$plusargs("seed=%d", state) && state == 0) state = 1;
        // Fill with ones, which no line of a complete case holds in these places: bits 15:13 of a
        // sample are 0, the last report is of sector 2, and the last settings line is a count.
        foreach (settings[index]) settings[index] = '1;
        foreach (expected[index]) expected[index] = '1;
        foreach (samples[index]) samples[index] = '1;
        $readmemh({"tests/cases/", name, "/settings.hex"}, settings);
        $readmemh({"tests/cases/", name, "/samples.hex"}, samples);
        $readmemh({"tests/cases/", name, "/reports.hex"}, expected);
        sample_total = int'(settings[2]);
        if (settings[4] == '1 || expected[REPORTS - 1][30:29] != 2'd2 || sample_total <= 0
            || sample_total > WORDS || samples[sample_total - 1][15:13] != 3'b000
            || (sample_total < WORDS && samples[sample_total][15:13] == 3'b000)) begin
            stop("settings.hex, samples.hex or reports.hex is missing, or does not match the sample count");
        end
        $display("[%0d] case %s: %0d samples, FLAGGED %0d expected", cycle, name, sample_total, settings[3]);

        #1;
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (24) @(negedge core_clk);

        register_write(OCCASION_ADDRESS, settings[0]);
        register_write(THRESHOLDS_ADDRESS, settings[1]);
        @(negedge core_clk);
        occasion_strobe = 1'b1;
        @(negedge core_clk);
        occasion_strobe = 1'b0;
        repeat (16) @(negedge core_clk);
        send_all();
        $display("[%0d] case %s: all samples sent", cycle, name);
        wait (received == REPORTS);
        repeat (8) @(negedge core_clk);

        expect_register("REPORTS", REPORTS_ADDRESS, REPORTS);
        expect_register("FLAGGED", FLAGGED_ADDRESS, settings[3] > 32'hFFFF ? 32'hFFFF : settings[3]);
        expect_register("STATUS", STATUS_ADDRESS, 32'h1);
        expect_register("IRQ_STATUS", IRQ_STATUS_ADDRESS, 32'h1);
        $display("[%0d] case %s: 144 reports exact", cycle, name);
        $display("BENCH PASS");
        $finish;
    end

endmodule
