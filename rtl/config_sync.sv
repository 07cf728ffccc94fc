// Configuration shadow and apply handshake

module config_sync #(
    parameter int FIR_TAPS = 24
) (
    input  logic                    hclk,
    input  logic                    hrst_n,
    input  logic                    handshake_rst_n,
    input  logic                    reg_enable,
    input  logic [15:0]             reg_nco_freq,
    input  logic [7:0]              reg_line_windows_m1,
    input  logic [7:0]              reg_quality_threshold,
    input  logic [15:0]             reg_alias_threshold,
    input  logic [FIR_TAPS*16-1:0]  reg_coef,
    input  logic                    apply_pending,
    output logic                    status_load,
    output logic                    status_shadow_valid,
    output logic [5:0]              status_flags,

    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    hresetn_raw,
    input  logic                    test_mode,
    output logic                    shadow_valid,
    output logic                    cfg_enable,
    output logic [15:0]             cfg_nco_freq,
    output logic [FIR_TAPS*16-1:0]  cfg_coef,
    output logic [7:0]              cfg_line_windows_m1,
    output logic [7:0]              cfg_quality_threshold,
    output logic [15:0]             cfg_alias_threshold,
    output logic                    cfg_update,
    input  logic [1:0]              rate_error,
    input  logic [1:0]              underrun,
    input  logic [1:0]              ref_error
);

    localparam int WIDTH = 1 + 16 + 8 + 8 + 16 + FIR_TAPS * 16;

    // hclk side
    logic              request;
    logic              returning;
    logic              ack_low_sync;
    logic              ack_sync;
    logic              snapshot_capture;

    // clk_dsp side
    typedef enum logic [1:0] {
        IDLE,
        CHECK,
        ACKNOWLEDGE
    } dsp_state_t;

    dsp_state_t        dsp_state;
    logic              ack;
    logic              request_sync;
    logic              request_seen;
    logic              request_rise;
    logic              hresetn_sync;
    logic              hreset_seen;
    logic [1:0]        check_count;
    logic              staging_load;
    logic              shadow_move;
    logic              staging_clk;
    logic              shadow_clk;
    logic [WIDTH-1:0]  register_values;
    logic [WIDTH-1:0]  staging;
    logic [WIDTH-2:0]  shadow;
    logic [5:0]        error_pulses;
    logic [5:0]        sticky;
    logic [5:0]        snapshot;

    // Synchronize the acknowledge inverted, so that the handshake reset reads
    // it as high. status_load then only falls as that reset arrives, and
    // cannot pulse on the skew between returning and the synchronizer.
    sync_2ff #(
        .WIDTH(1)
    ) u_sync_ack (
        .clk  (hclk),
        .rst_n(handshake_rst_n),
        .d    (!ack),
        .q    (ack_low_sync)
    );

    assign ack_sync = !ack_low_sync;

    // Raise the request after an APPLY write and drop it when the acknowledge arrives
    assign snapshot_capture = request && ack_sync;
    assign status_load = returning && !ack_sync;

    always_ff @(posedge hclk or negedge handshake_rst_n) begin
        if (!handshake_rst_n) begin
            request <= 1'b0;
            returning <= 1'b0;
        end else begin
            if (snapshot_capture) begin
                request <= 1'b0;
                returning <= 1'b1;
            end else if (status_load) begin
                returning <= 1'b0;
            end else if (apply_pending && !request && !returning && !ack_sync) begin
                request <= 1'b1;
            end
        end
    end

    // Capture the status snapshot, held stable while the acknowledge is high.
    // Every acknowledge follows a shadow move, which leaves the shadow valid.
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            status_shadow_valid <= 1'b0;
            status_flags <= '0;
        end else if (snapshot_capture) begin
            status_shadow_valid <= 1'b1;
            status_flags <= snapshot;
        end
    end

    // Synchronize the request and the raw hclk reset into clk_dsp
    sync_2ff #(
        .WIDTH(1)
    ) u_sync_request (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (request),
        .q    (request_sync)
    );

    sync_2ff #(
        .WIDTH(1)
    ) u_sync_hresetn (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (hresetn_raw),
        .q    (hresetn_sync)
    );

    assign request_rise = request_sync && !request_seen;
    assign staging_load = request_rise && dsp_state == IDLE;
    assign shadow_move = dsp_state == CHECK
                      && check_count == 2'd2
                      && request_sync
                      && hresetn_sync
                      && !hreset_seen;

    // Step the capture, check and acknowledge sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dsp_state <= IDLE;
            ack <= 1'b0;
            request_seen <= 1'b0;
            hreset_seen <= 1'b0;
            check_count <= '0;
        end else begin
            request_seen <= request_sync;
            case (dsp_state)
                IDLE: begin
                    if (staging_load) begin
                        dsp_state <= CHECK;
                        hreset_seen <= !hresetn_sync;
                        check_count <= '0;
                    end
                end
                CHECK: begin
                    hreset_seen <= hreset_seen || !hresetn_sync;
                    check_count <= check_count + 2'd1;
                    if (shadow_move) begin
                        dsp_state <= ACKNOWLEDGE;
                        ack <= 1'b1;
                    end else if (check_count == 2'd2) begin
                        dsp_state <= IDLE;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        dsp_state <= IDLE;
                        ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Gate the staging and shadow banks, which load once per apply
    clock_gate u_staging_gate (
        .clk      (clk),
        .enable   (staging_load),
        .test_mode(test_mode),
        .gated_clk(staging_clk)
    );

    clock_gate u_shadow_gate (
        .clk      (clk),
        .enable   (shadow_move),
        .test_mode(test_mode),
        .gated_clk(shadow_clk)
    );

    assign register_values = {reg_enable, reg_nco_freq, reg_line_windows_m1, reg_quality_threshold, reg_alias_threshold, reg_coef};

    // Load staging from the hclk registers, qualified by the synchronized request
    always_ff @(posedge staging_clk) begin
        staging <= register_values;
    end

    always_ff @(posedge shadow_clk) begin
        shadow <= staging[WIDTH-2:0];
    end

    // Reset the enable bit so that no lane sees an unknown enable before the first apply
    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
        end else begin
            cfg_enable <= staging[WIDTH-1];
        end
    end

    assign {cfg_nco_freq, cfg_line_windows_m1, cfg_quality_threshold, cfg_alias_threshold, cfg_coef} = shadow;

    // Mark the shadow valid after a move and invalid on either reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_valid <= 1'b0;
            cfg_update <= 1'b0;
        end else begin
            cfg_update <= shadow_move;
            if (!hresetn_sync) begin
                shadow_valid <= 1'b0;
            end else if (shadow_move) begin
                shadow_valid <= 1'b1;
            end
        end
    end

    // Collect sticky flags and hand them over with each move
    assign error_pulses = {ref_error[1], underrun[1], rate_error[1], ref_error[0], underrun[0], rate_error[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else if (shadow_move) begin
            sticky <= '0;
        end else begin
            sticky <= sticky | error_pulses;
        end
    end

    // Keep the snapshot out of rst_dsp_n, which may fall while the hclk side
    // captures it. It loads only at a move, before the acknowledge rises.
    always_ff @(posedge clk) begin
        if (shadow_move) begin
            snapshot <= sticky | error_pulses;
        end
    end

endmodule
