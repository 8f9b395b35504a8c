// Petalite-NPD top level

module petalite #(
    // One butterfly: the cell count at the first synthesis came nearest the planned size. The
    // derivative petalite_b2 defines PETALITE_BUTTERFLIES as 2.
`ifdef PETALITE_BUTTERFLIES
    parameter int BUTTERFLIES = `PETALITE_BUTTERFLIES
`else
    parameter int BUTTERFLIES = 1
`endif
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic        s_sample_tvalid,
    output logic        s_sample_tready,
    input  logic [31:0] s_sample_tdata,
    input  logic [12:0] s_sample_tuser,
    output logic        m_report_tvalid,
    input  logic        m_report_tready,
    output logic [31:0] m_report_tdata,
    input  logic        occasion_strobe,
    output logic        irq,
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
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic             core_reset_n;
    logic             axi_reset_n;

    logic             occasion_start;
    logic [2:0]       log2_repetitions;
    logic [4:0]       product_shift;
    logic [8:0]       cell_id;
    logic [7:0]       interferer_threshold;
    logic [7:0]       detect_threshold;
    logic             report_transferred;
    logic             occasion_complete;
    logic [2:0]       tone_flagged;

    logic [2:0]       job_request;
    logic [2:0]       job_done;
    logic [2:0][47:0] flags_previous;
    logic [2:0][47:0] flags_current;
    logic             pair_read_valid;
    logic [1:0]       pair_read_sector;
    logic [8:0]       pair_read_address_previous;
    logic [8:0]       pair_read_address_current;
    logic             pair_read_data_valid;
    logic [31:0]      pair_read_data_previous;
    logic [31:0]      pair_read_data_current;

    logic [2:0][6:0]  final_candidates;
    logic             bin_request_valid;
    logic             bin_request_ready;
    logic [1:0]       bin_request_sector;
    logic [5:0]       bin_request_candidate;
    logic [3:0]       bin_request_distance;
    logic             bin_response_valid;
    logic [26:0]      bin_response_real;
    logic [26:0]      bin_response_imag;
    logic [9:0]       bin_response_count;

    logic             result_valid;
    logic             result_ready;
    logic [1:0]       result_sector;
    logic [5:0]       result_candidate;
    logic [6:0]       result_timing;
    logic [15:0]      result_peak;
    logic [16:0]      result_noise;
    logic [4:0]       result_exponent;
    logic             result_any;

    logic             access_valid;
    logic             access_write;
    logic [9:0]       access_word;
    logic [24:0]      access_write_data;
    logic [3:0]       access_write_strobe;
    logic [31:0]      access_read_data;
    logic             access_error;

    // leave scan_out to the chains inserted by the flow
    assign scan_out = '0;

    // reset synchronizers
    petalite_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    petalite_reset_sync u_axi_reset_sync (
        .clk       (axi_clk),
        .rst_n_in  (axi_rst_n),
        .test_mode (test_mode),
        .rst_n_out (axi_reset_n)
    );

    // sample ingress and interferer tracking
    petalite_ingress u_ingress (
        .clk                        (core_clk),
        .rst_n                      (core_reset_n),
        .test_enable                (scan_en),
        .occasion_start             (occasion_start),
        .s_sample_tvalid            (s_sample_tvalid),
        .s_sample_tready            (s_sample_tready),
        .s_sample_tdata             (s_sample_tdata),
        .s_sample_tuser             (s_sample_tuser),
        .log2_repetitions           (log2_repetitions),
        .interferer_threshold       (interferer_threshold),
        .job_request                (job_request),
        .job_done                   (job_done),
        .flags_previous             (flags_previous),
        .flags_current              (flags_current),
        .pair_read_valid            (pair_read_valid),
        .pair_read_sector           (pair_read_sector),
        .pair_read_address_previous (pair_read_address_previous),
        .pair_read_address_current  (pair_read_address_current),
        .pair_read_data_valid       (pair_read_data_valid),
        .pair_read_data_previous    (pair_read_data_previous),
        .pair_read_data_current     (pair_read_data_current),
        .tone_flagged               (tone_flagged)
    );

    // hop-difference accumulation
    petalite_hop_accumulator u_hop_accumulator (
        .clk                        (core_clk),
        .rst_n                      (core_reset_n),
        .test_enable                (scan_en),
        .occasion_start             (occasion_start),
        .log2_repetitions           (log2_repetitions),
        .product_shift              (product_shift),
        .cell_id                    (cell_id),
        .job_request                (job_request),
        .job_done                   (job_done),
        .flags_previous             (flags_previous),
        .flags_current              (flags_current),
        .pair_read_valid            (pair_read_valid),
        .pair_read_sector           (pair_read_sector),
        .pair_read_address_previous (pair_read_address_previous),
        .pair_read_address_current  (pair_read_address_current),
        .pair_read_data_valid       (pair_read_data_valid),
        .pair_read_data_previous    (pair_read_data_previous),
        .pair_read_data_current     (pair_read_data_current),
        .final_candidates           (final_candidates),
        .bin_request_valid          (bin_request_valid),
        .bin_request_ready          (bin_request_ready),
        .bin_request_sector         (bin_request_sector),
        .bin_request_candidate      (bin_request_candidate),
        .bin_request_distance       (bin_request_distance),
        .bin_response_valid         (bin_response_valid),
        .bin_response_real          (bin_response_real),
        .bin_response_imag          (bin_response_imag),
        .bin_response_count         (bin_response_count)
    );

    // timing search
    petalite_search #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_search (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .test_enable           (scan_en),
        .occasion_start        (occasion_start),
        .log2_repetitions      (log2_repetitions),
        .final_candidates      (final_candidates),
        .bin_request_valid     (bin_request_valid),
        .bin_request_ready     (bin_request_ready),
        .bin_request_sector    (bin_request_sector),
        .bin_request_candidate (bin_request_candidate),
        .bin_request_distance  (bin_request_distance),
        .bin_response_valid    (bin_response_valid),
        .bin_response_real     (bin_response_real),
        .bin_response_imag     (bin_response_imag),
        .bin_response_count    (bin_response_count),
        .result_valid          (result_valid),
        .result_ready          (result_ready),
        .result_sector         (result_sector),
        .result_candidate      (result_candidate),
        .result_timing         (result_timing),
        .result_peak           (result_peak),
        .result_noise          (result_noise),
        .result_exponent       (result_exponent),
        .result_any            (result_any)
    );

    // detection and report stream
    petalite_detector u_detector (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_enable        (scan_en),
        .occasion_start     (occasion_start),
        .detect_threshold   (detect_threshold),
        .result_valid       (result_valid),
        .result_ready       (result_ready),
        .result_sector      (result_sector),
        .result_candidate   (result_candidate),
        .result_timing      (result_timing),
        .result_peak        (result_peak),
        .result_noise       (result_noise),
        .result_exponent    (result_exponent),
        .result_any         (result_any),
        .m_report_tvalid    (m_report_tvalid),
        .m_report_tready    (m_report_tready),
        .m_report_tdata     (m_report_tdata),
        .report_transferred (report_transferred),
        .occasion_complete  (occasion_complete)
    );

    // register map and occasion control
    petalite_registers u_registers (
        .axi_clk              (axi_clk),
        .axi_rst_n            (axi_reset_n),
        .core_clk             (core_clk),
        .core_rst_n           (core_reset_n),
        .test_enable          (scan_en),
        .access_valid         (access_valid),
        .access_write         (access_write),
        .access_word          (access_word),
        .access_write_data    (access_write_data),
        .access_write_strobe  (access_write_strobe),
        .access_read_data     (access_read_data),
        .access_error         (access_error),
        .occasion_strobe      (occasion_strobe),
        .occasion_start       (occasion_start),
        .log2_repetitions     (log2_repetitions),
        .product_shift        (product_shift),
        .cell_id              (cell_id),
        .interferer_threshold (interferer_threshold),
        .detect_threshold     (detect_threshold),
        .report_transferred   (report_transferred),
        .occasion_complete    (occasion_complete),
        .tone_flagged         (tone_flagged),
        .irq                  (irq)
    );

    // AXI4-Lite slave
    petalite_axi_slave u_axi_slave (
        .clk                 (axi_clk),
        .rst_n               (axi_reset_n),
        .test_enable         (scan_en),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .access_valid        (access_valid),
        .access_write        (access_write),
        .access_word         (access_word),
        .access_write_data   (access_write_data),
        .access_write_strobe (access_write_strobe),
        .access_read_data    (access_read_data),
        .access_error        (access_error)
    );

endmodule
