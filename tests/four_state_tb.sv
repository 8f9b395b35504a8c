// Four-state check of the control outputs

`timescale 1ns/1ps

module four_state_tb;

    localparam real CORE_HALF_PERIOD = 8.5106 / 2.0;
    localparam int  TIMEOUT_CYCLES = 200;
    localparam int  SAMPLE_CAPACITY = 65536;
    localparam int  REPORTS = 144;
    localparam int  OCCASION_CYCLES = 400000;

    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        axi_rst_n = 1'b1;
    logic        s_sample_tvalid = 1'b0;
    logic [31:0] s_sample_tdata = '0;
    logic [12:0] s_sample_tuser = '0;
    logic        m_report_tready = 1'b1;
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

    logic        s_sample_tready;
    logic        m_report_tvalid;
    logic [31:0] m_report_tdata;
    logic        irq;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic [7:0]  scan_out;

    logic        checking = 1'b0;
    int          checked_cycles = 0;
    int          errors = 0;
    int          samples_sent = 0;
    int          reports_seen = 0;
    string       case_folder;
    logic [31:0] settings [0:4];
    logic [47:0] sample_words [0:SAMPLE_CAPACITY - 1];
    int          sample_count;

    petalite dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .axi_clk         (axi_clk),
        .axi_rst_n       (axi_rst_n),
        .s_sample_tvalid (s_sample_tvalid),
        .s_sample_tready (s_sample_tready),
        .s_sample_tdata  (s_sample_tdata),
        .s_sample_tuser  (s_sample_tuser),
        .m_report_tvalid (m_report_tvalid),
        .m_report_tready (m_report_tready),
        .m_report_tdata  (m_report_tdata),
        .occasion_strobe (occasion_strobe),
        .irq             (irq),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // core clock, and the AXI clock divided from it with aligned rising edges
    always begin
        #(CORE_HALF_PERIOD) core_clk = 1'b1;
        axi_clk = ~axi_clk;
        #(CORE_HALF_PERIOD) core_clk = 1'b0;
    end

    // check every control output on each falling core edge
    task automatic check(input string name, input logic [7:0] value);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= 20) begin
                $display("four_state: FAIL %s = %b at %0t ps", name, value, $time);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            checked_cycles++;
            check("s_sample_tready", s_sample_tready);
            check("m_report_tvalid", m_report_tvalid);
            check("irq", irq);
            check("s_axi_awready", s_axi_awready);
            check("s_axi_wready", s_axi_wready);
            check("s_axi_bvalid", s_axi_bvalid);
            check("s_axi_arready", s_axi_arready);
            check("s_axi_rvalid", s_axi_rvalid);
            check("scan_out", scan_out);

            // require known data on every valid response
            if (m_report_tvalid === 1'b1 && $isunknown(m_report_tdata)) check("m_report_tdata", 8'bx);
            if (s_axi_bvalid === 1'b1) check("s_axi_bresp", s_axi_bresp);
            if (s_axi_rvalid === 1'b1 && ($isunknown(s_axi_rdata) || $isunknown(s_axi_rresp))) check("s_axi_rdata", 8'bx);
        end
    end

    always @(posedge core_clk) begin
        if (m_report_tvalid === 1'b1 && m_report_tready) reports_seen++;
    end

    // step to the falling core edge ahead of the next AXI rising edge
    task automatic axi_step();
        @(negedge core_clk);
        while (axi_clk) @(negedge core_clk);
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        int waited;
        axi_step();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_bready = 1'b1;
        waited = 0;
        while ((s_axi_awvalid || s_axi_wvalid || s_axi_bready) && waited < TIMEOUT_CYCLES) begin
            @(posedge axi_clk);
            if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;
            if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;
            if (s_axi_bvalid === 1'b1) s_axi_bready <= 1'b0;
            waited++;
        end
        if (waited >= TIMEOUT_CYCLES) begin
            errors++;
            $display("four_state: FAIL write to 0x%03h did not complete", address);
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address);
        int waited;
        axi_step();
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        s_axi_rready = 1'b1;
        waited = 0;
        while ((s_axi_arvalid || s_axi_rready) && waited < TIMEOUT_CYCLES) begin
            @(posedge axi_clk);
            if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;
            if (s_axi_rvalid === 1'b1) begin
                s_axi_rready <= 1'b0;
                $display("four_state: read 0x%03h = 0x%08h", address, s_axi_rdata);
            end
            waited++;
        end
        if (waited >= TIMEOUT_CYCLES) begin
            errors++;
            $display("four_state: FAIL read of 0x%03h did not complete", address);
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
    endtask

    // send the case's samples in file order, each held until it is taken
    task automatic send_samples();
        int waited;
        waited = 0;
        @(negedge core_clk);
        while (samples_sent < sample_count && waited < OCCASION_CYCLES) begin
            s_sample_tvalid = 1'b1;
            s_sample_tdata = sample_words[samples_sent][47:16];
            s_sample_tuser = sample_words[samples_sent][12:0];
            @(posedge core_clk);
            if (s_sample_tready === 1'b1) begin
                samples_sent++;
            end
            @(negedge core_clk);
            waited++;
        end
        s_sample_tvalid = 1'b0;
    endtask

    initial begin
        // read one case of the test set
        if (!$value$plusargs("case=%s", case_folder)) begin
            case_folder = "tests/cases/small/";
        end
        foreach (settings[index]) settings[index] = 'x;
        $readmemh({case_folder, "settings.hex"}, settings);
        $readmemh({case_folder, "samples.hex"}, sample_words);
        sample_count = int'(settings[2]);
        if ($isunknown(settings[2]) || sample_count <= 0 || sample_count > SAMPLE_CAPACITY) begin
            $display("four_state: FAIL (cannot read the case in %s)", case_folder);
            $finish;
        end
        $display("four_state: case %s, %0d samples", case_folder, sample_count);

        // assert both resets for ten AXI cycles
        $display("four_state: asserting core_rst_n and axi_rst_n with every other input driven");
        #2;
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        @(negedge core_clk);
        checking = 1'b1;
        $display("four_state: checking the control outputs on every falling core_clk edge");
        repeat (20) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (3) @(negedge core_clk);
        axi_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);

        // configure, run one occasion and wait for its reports
        $display("four_state: both resets released, configuring through AXI");
        axi_read(12'h000);
        axi_write(12'h004, settings[0]);
        axi_write(12'h008, settings[1]);
        axi_write(12'h010, 32'h0000_0003);
        axi_read(12'h018);
        axi_read(12'h006);
        @(negedge core_clk);
        occasion_strobe = 1'b1;
        @(negedge core_clk);
        occasion_strobe = 1'b0;
        $display("four_state: occasion strobe sent, sending samples");
        send_samples();
        $display("four_state: %0d samples sent, waiting for the reports", samples_sent);
        for (int cycle = 0; cycle < OCCASION_CYCLES && reports_seen < REPORTS; cycle++) begin
            @(negedge core_clk);
        end
        if (reports_seen < REPORTS) begin
            errors++;
            $display("four_state: FAIL the occasion did not complete: %0d of %0d samples taken, %0d reports",
                     samples_sent, sample_count, reports_seen);
        end
        repeat (10) @(negedge core_clk);
        $display("four_state: irq = %b after the occasion", irq);
        axi_read(12'h014);
        axi_read(12'h020);

        // reset the core alone, then the AXI domain alone
        $display("four_state: core reset while the AXI side runs");
        core_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        axi_read(12'h018);
        core_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);
        $display("four_state: AXI reset while the core runs");
        axi_rst_n = 1'b0;
        repeat (20) @(negedge core_clk);
        axi_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);
        axi_read(12'h004);
        repeat (50) @(negedge core_clk);

        $display("four_state: %0d core cycles checked, %0d samples sent, %0d reports seen",
                 checked_cycles, samples_sent, reports_seen);
        if (errors == 0 && checked_cycles > 0) begin
            $display("four_state: PASS");
        end else begin
            $display("four_state: FAIL (%0d unknown values)", errors);
        end
        $finish;
    end

    // stop a hung run
    initial begin
        #1ms;
        $display("four_state: FAIL (time-out)");
        $finish;
    end

endmodule
