// Register map and occasion control

module petalite_registers (
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        test_enable,

    input  logic        access_valid,
    input  logic        access_write,
    input  logic [9:0]  access_word,
    input  logic [24:0] access_write_data,
    input  logic [3:0]  access_write_strobe,
    output logic [31:0] access_read_data,
    output logic        access_error,

    input  logic        occasion_strobe,
    output logic        occasion_start,
    output logic [2:0]  log2_repetitions,
    output logic [4:0]  product_shift,
    output logic [8:0]  cell_id,
    output logic [7:0]  interferer_threshold,
    output logic [7:0]  detect_threshold,
    input  logic        report_transferred,
    input  logic        occasion_complete,
    input  logic [2:0]  tone_flagged,
    output logic        irq
);

    localparam logic [9:0]  WORD_ID = 10'd0;
    localparam logic [9:0]  WORD_OCCASION = 10'd1;
    localparam logic [9:0]  WORD_THRESHOLDS = 10'd2;
    localparam logic [9:0]  WORD_IRQ_ENABLE = 10'd4;
    localparam logic [9:0]  WORD_IRQ_STATUS = 10'd5;
    localparam logic [9:0]  WORD_STATUS = 10'd6;
    localparam logic [9:0]  WORD_ABANDONED = 10'd7;
    localparam logic [9:0]  WORD_REPORTS = 10'd8;
    localparam logic [9:0]  WORD_FLAGGED = 10'd9;
    localparam logic [31:0] ID_VALUE = 32'h4E50_5244;

    // AXI domain

    logic        axi_in_reset;
    logic        core_in_reset_axi;
    logic [4:0]  axi_reset_age;
    logic        configuration_clear;
    logic        occasion_write;
    logic        thresholds_write;
    logic        configuration_enable;
    logic        configuration_clk;
    logic [2:0]  occasion_log2_repetitions;
    logic [4:0]  occasion_product_shift;
    logic [8:0]  occasion_cell_id;
    logic [7:0]  thresholds_interferer;
    logic [7:0]  thresholds_detect;
    logic        core_word;
    logic        control_word;
    logic        control_write;
    logic        enable_write_request;
    logic        status_write_request;
    logic [1:0]  control_write_data;

    assign axi_in_reset = !axi_rst_n;

    // see the core reset in the AXI domain, also while the AXI domain is in reset itself
    petalite_synchronizer u_core_reset_synchronizer (
        .clk   (axi_clk),
        .d     (!core_rst_n),
        .q     (core_in_reset_axi)
    );

    // Count how long the AXI domain has been in reset. These flops and the
    // configuration registers have no asynchronous reset, so an AXI reset
    // never disturbs what the core samples from them between clock edges.
    always_ff @(posedge axi_clk) begin
        axi_reset_age <= {axi_reset_age[3:0], axi_in_reset};
    end

    // clear the configuration from the sixth edge after the reset asserts
    assign configuration_clear = &axi_reset_age;

    // decode the configuration writes
    assign occasion_write = access_valid & access_write & (access_word == WORD_OCCASION);
    assign thresholds_write = access_valid & access_write & (access_word == WORD_THRESHOLDS);
    assign configuration_enable = occasion_write | thresholds_write | configuration_clear;

    petalite_clock_gate u_configuration_gate (
        .clk         (axi_clk),
        .enable      (configuration_enable),
        .test_enable (test_enable),
        .gated_clk   (configuration_clk)
    );

    // write the configuration by byte lane
    always_ff @(posedge configuration_clk) begin
        if (configuration_clear) begin
            occasion_log2_repetitions <= '0;
            occasion_product_shift <= '0;
            occasion_cell_id <= '0;
            thresholds_interferer <= '0;
            thresholds_detect <= '0;
        end else begin
            if (occasion_write && access_write_strobe[0]) begin
                occasion_log2_repetitions <= access_write_data[2:0];
            end
            if (occasion_write && access_write_strobe[1]) begin
                occasion_product_shift <= access_write_data[12:8];
            end
            if (occasion_write && access_write_strobe[2]) begin
                occasion_cell_id[7:0] <= access_write_data[23:16];
            end
            if (occasion_write && access_write_strobe[3]) begin
                occasion_cell_id[8] <= access_write_data[24];
            end
            if (thresholds_write && access_write_strobe[0]) begin
                thresholds_interferer <= access_write_data[7:0];
            end
            if (thresholds_write && access_write_strobe[1]) begin
                thresholds_detect <= access_write_data[15:8];
            end
        end
    end

    // reject core registers while the core is in reset
    assign core_word = (access_word >= WORD_IRQ_ENABLE) && (access_word <= WORD_FLAGGED);
    assign control_word = (access_word == WORD_IRQ_ENABLE) || (access_word == WORD_IRQ_STATUS);
    assign access_error = core_in_reset_axi && (access_write ? control_word : core_word);

    // Hold interrupt control writes for the core for one AXI cycle. Like the
    // configuration, these flops have no asynchronous reset, and the slave
    // issues no access while in reset, so they clear on the next edge.
    assign control_write = access_valid & access_write & access_write_strobe[0] & !core_in_reset_axi;

    always_ff @(posedge axi_clk) begin
        enable_write_request <= control_write && (access_word == WORD_IRQ_ENABLE);
        status_write_request <= control_write && (access_word == WORD_IRQ_STATUS);
    end

    always_ff @(posedge axi_clk) begin
        if (control_write && control_word) begin
            control_write_data <= access_write_data[1:0];
        end
    end

    // core domain

    logic        axi_in_reset_core;
    logic        strobe_registered;
    logic        shadow_load;
    logic        shadow_clk;
    logic        enable_write_seen;
    logic        status_write_seen;
    logic        enable_write_pulse;
    logic        status_write_pulse;
    logic [1:0]  irq_enable;
    logic [1:0]  irq_status;
    logic [1:0]  irq_enable_next;
    logic [1:0]  irq_status_next;
    logic [1:0]  irq_status_set;
    logic [1:0]  irq_status_clear;
    logic        active;
    logic        open;
    logic        abandon;
    logic [15:0] abandoned;
    logic [7:0]  reports;
    logic        abandoned_clk;
    logic        reports_clk;
    logic [15:0] flagged;
    logic [1:0]  flagged_increment;
    logic [16:0] flagged_sum;

    // see the AXI reset in the core domain, also while the core is in reset itself
    petalite_synchronizer u_axi_reset_synchronizer (
        .clk   (core_clk),
        .d     (axi_in_reset),
        .q     (axi_in_reset_core)
    );

    // Register the strobe pin, then start the occasion one cycle later so that
    // every unit sees the new shadow values while occasion_start is high.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            strobe_registered <= 1'b0;
            occasion_start <= 1'b0;
        end else begin
            strobe_registered <= occasion_strobe;
            occasion_start <= strobe_registered;
        end
    end

    // load the shadow registers unless the AXI domain is in reset
    assign shadow_load = strobe_registered & !axi_in_reset_core;

    petalite_clock_gate u_shadow_gate (
        .clk         (core_clk),
        .enable      (shadow_load),
        .test_enable (test_enable),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            log2_repetitions <= '0;
            product_shift <= '0;
            cell_id <= '0;
            interferer_threshold <= '0;
            detect_threshold <= '0;
        end else begin
            log2_repetitions <= occasion_log2_repetitions;
            product_shift <= occasion_product_shift;
            cell_id <= occasion_cell_id;
            interferer_threshold <= thresholds_interferer;
            detect_threshold <= thresholds_detect;
        end
    end

    // turn each interrupt control write into a single core pulse
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_write_seen <= 1'b0;
            status_write_seen <= 1'b0;
        end else begin
            enable_write_seen <= enable_write_request;
            status_write_seen <= status_write_request;
        end
    end

    assign enable_write_pulse = enable_write_request & !enable_write_seen;
    assign status_write_pulse = status_write_request & !status_write_seen;

    // abandon an occasion still open at the next start
    assign abandon = occasion_start & open & !occasion_complete;

    // update the interrupt registers, a set winning over a clear
    assign irq_status_set = {abandon, occasion_complete};
    assign irq_status_clear = status_write_pulse ? control_write_data : 2'b00;
    assign irq_status_next = (irq_status & ~irq_status_clear) | irq_status_set;
    assign irq_enable_next = enable_write_pulse ? control_write_data : irq_enable;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq_enable <= 2'b00;
            irq_status <= 2'b00;
            irq <= 1'b0;
        end else begin
            irq_enable <= irq_enable_next;
            irq_status <= irq_status_next;
            irq <= |(irq_enable_next & irq_status_next);
        end
    end

    // track the occasion state
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active <= 1'b0;
            open <= 1'b0;
        end else if (occasion_start) begin
            active <= 1'b1;
            open <= 1'b1;
        end else if (occasion_complete) begin
            open <= 1'b0;
        end
    end

    // Count abandoned occasions, saturating. The count is clocked only when it counts, which
    // keeps the report handshake of the completion check off the incrementer.
    petalite_clock_gate u_abandoned_gate (
        .clk         (core_clk),
        .enable      (abandon && (abandoned != 16'hFFFF)),
        .test_enable (test_enable),
        .gated_clk   (abandoned_clk)
    );

    always_ff @(posedge abandoned_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            abandoned <= '0;
        end else begin
            abandoned <= abandoned + 16'd1;
        end
    end

    // count transferred reports
    petalite_clock_gate u_reports_gate (
        .clk         (core_clk),
        .enable      (occasion_start | report_transferred),
        .test_enable (test_enable),
        .gated_clk   (reports_clk)
    );

    always_ff @(posedge reports_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reports <= '0;
        end else if (occasion_start) begin
            reports <= '0;
        end else begin
            reports <= reports + 8'd1;
        end
    end

    // count flagged tones of all sectors, saturating
    assign flagged_increment = {1'b0, tone_flagged[0]} + {1'b0, tone_flagged[1]} + {1'b0, tone_flagged[2]};
    assign flagged_sum = {1'b0, flagged} + {15'd0, flagged_increment};

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flagged <= '0;
        end else if (occasion_start) begin
            flagged <= '0;
        end else if (flagged_sum[16]) begin
            flagged <= 16'hFFFF;
        end else begin
            flagged <= flagged_sum[15:0];
        end
    end

    // read data

    // Core registers go straight from the core flops into the read data
    // flops of the slave, a timed path because the clocks are synchronous.
    always_comb begin
        access_read_data = '0;
        case (access_word)
            WORD_ID: begin
                access_read_data = ID_VALUE;
            end
            WORD_OCCASION: begin
                access_read_data[2:0] = occasion_log2_repetitions;
                access_read_data[12:8] = occasion_product_shift;
                access_read_data[24:16] = occasion_cell_id;
            end
            WORD_THRESHOLDS: begin
                access_read_data[7:0] = thresholds_interferer;
                access_read_data[15:8] = thresholds_detect;
            end
            WORD_IRQ_ENABLE: begin
                access_read_data[1:0] = irq_enable;
            end
            WORD_IRQ_STATUS: begin
                access_read_data[1:0] = irq_status;
            end
            WORD_STATUS: begin
                access_read_data[1:0] = {open, active};
            end
            WORD_ABANDONED: begin
                access_read_data[15:0] = abandoned;
            end
            WORD_REPORTS: begin
                access_read_data[7:0] = reports;
            end
            WORD_FLAGGED: begin
                access_read_data[15:0] = flagged;
            end
            default: begin
                access_read_data = '0;
            end
        endcase
    end

endmodule
