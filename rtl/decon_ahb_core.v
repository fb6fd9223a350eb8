// Register block's clk side: configuration, spectrum window and event crossings.
module decon_ahb_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        bus_alive,            // hclk domain, low while hresetn is asserted

    input  wire        config_request,       // hclk domain
    input  wire        config_enable,        // snapshot, held until the next transfer starts
    input  wire [15:0] config_thresh0,
    input  wire [1:0]  config_widen0,
    input  wire [15:0] config_thresh1,
    input  wire [1:0]  config_widen1,
    output reg         config_acknowledge,

    input  wire        access_request,       // hclk domain
    input  wire        access_write,         // held until the next access starts
    input  wire [9:0]  access_address,
    input  wire [23:0] access_write_data,
    output reg         access_acknowledge,
    output reg         access_error,
    output reg  [23:0] access_read_data,

    output reg  [1:0]  event_request,
    input  wire [1:0]  event_acknowledge,    // hclk domain

    input  wire        drained,
    input  wire        tile_done,
    input  wire        frame_error,
    output reg         enable,
    output reg  [15:0] thresh0,
    output reg  [1:0]  widen0,
    output reg  [15:0] thresh1,
    output reg  [1:0]  widen1,

    output reg         window_request,
    output reg         window_write,
    output reg  [9:0]  window_address,
    output reg  [23:0] window_write_data,
    input  wire [23:0] window_read_data,
    input  wire        window_done
);

    // SYNCHRONIZERS FROM HCLK
    wire core_live;
    wire bus_running;
    wire config_request_seen;
    wire access_request_seen;
    wire [1:0] event_acknowledge_seen;

    // Marks the cycle from which the synchronizers below carry real samples after rst_n
    decon_sync u_live_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (1'b1),
        .q       (core_live)
    );

    decon_sync u_bus_alive_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (bus_alive),
        .q       (bus_running)
    );

    decon_sync u_config_request_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (config_request),
        .q       (config_request_seen)
    );

    decon_sync u_access_request_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (access_request),
        .q       (access_request_seen)
    );

    decon_sync u_tile_done_ack_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (event_acknowledge[0]),
        .q       (event_acknowledge_seen[0])
    );

    decon_sync u_frame_error_ack_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .d       (event_acknowledge[1]),
        .q       (event_acknowledge_seen[1])
    );

    // Enable and event flags also clear while hresetn is seen
    wire control_reset_n = rst_n & (bus_running | test_mode);

    // CONFIGURATION RECEIVER
    // After rst_n a request already up is acknowledged without a capture, because its
    // snapshot may predate the reset. Captures resume once the request has been seen low.
    reg config_armed;

    wire config_capture = config_request_seen & ~config_acknowledge & config_armed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
            config_armed <= 1'b0;
        end else begin
            config_acknowledge <= config_request_seen;
            config_armed <= config_armed | (core_live & ~config_request_seen);
        end
    end

    always @(posedge clk or negedge control_reset_n) begin
        if (!control_reset_n) begin
            enable <= 1'b0;
        end else if (config_capture) begin
            enable <= config_enable;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            thresh0 <= 16'h7FFF;
            widen0 <= 2'd0;
            thresh1 <= 16'h7FFF;
            widen1 <= 2'd0;
        end else if (config_capture) begin
            thresh0 <= config_thresh0;
            widen0 <= config_widen0;
            thresh1 <= config_thresh1;
            widen1 <= config_widen1;
        end
    end

    // WINDOW RECEIVER
    reg access_armed;

    wire access_new = access_request_seen & ~access_acknowledge & ~window_request;
    wire access_allowed = access_armed & ~enable & drained;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_armed <= 1'b0;
        end else begin
            access_armed <= access_armed | (core_live & ~access_request_seen);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_request <= 1'b0;
            access_acknowledge <= 1'b0;
        end else if (window_request) begin
            if (window_done) begin
                window_request <= 1'b0;
                access_acknowledge <= 1'b1;
            end
        end else if (access_new) begin
            if (access_allowed) begin
                window_request <= 1'b1;
            end else begin
                access_acknowledge <= 1'b1;
            end
        end else if (!access_request_seen) begin
            access_acknowledge <= 1'b0;
        end
    end

    // The answer has no reset, like the read data, so that rst_n never changes it while hclk
    // may still take it behind its synchronized acknowledge.
    always @(posedge clk) begin
        if (window_request & window_done) begin
            access_error <= 1'b0;
        end else if (~window_request & access_new & ~access_allowed) begin
            access_error <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (access_new & access_allowed) begin
            window_write <= access_write;
            window_address <= access_address;
            window_write_data <= access_write_data;
        end
    end

    always @(posedge clk) begin
        if (window_request & window_done) begin
            access_read_data <= window_read_data;
        end
    end

    // EVENT SENDERS
    wire [1:0] event_pulse = {frame_error, tile_done};

    reg  [1:0] event_pending;

    wire [1:0] event_launch = {2{core_live}} & (event_pulse | event_pending) & ~event_request & ~event_acknowledge_seen;

    always @(posedge clk or negedge control_reset_n) begin
        if (!control_reset_n) begin
            event_pending <= 2'b00;
            event_request <= 2'b00;
        end else begin
            event_pending <= (event_pending | event_pulse) & ~event_launch;
            event_request <= event_launch | (event_request & ~event_acknowledge_seen);
        end
    end

endmodule
