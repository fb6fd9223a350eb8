// AHB-Lite register slave and the hclk ends of the clk crossings.
module decon_ahb_slave (
    input  wire        hclk,
    input  wire        bus_reset_n,          // hresetn with the scan override
    input  wire        core_reset_n,         // clk-domain reset, seen as CORE_RESET

    input  wire        hsel,
    input  wire [12:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output reg  [31:0] hrdata,
    output reg         irq,

    output reg         config_request,
    output reg         config_enable,        // snapshot, held from the transfer's start to the next
    output reg  [15:0] config_thresh0,
    output reg  [1:0]  config_widen0,
    output reg  [15:0] config_thresh1,
    output reg  [1:0]  config_widen1,
    input  wire        config_acknowledge,   // clk domain

    output reg         access_request,
    output reg         access_write,         // held from the access's start to the next
    output reg  [9:0]  access_address,
    output reg  [23:0] access_write_data,
    input  wire        access_acknowledge,   // clk domain
    input  wire        access_error,         // held with access_acknowledge
    input  wire [23:0] access_read_data,     // held with access_acknowledge

    input  wire [1:0]  event_request,        // clk domain, tile done and frame error
    output reg  [1:0]  event_acknowledge,

    input  wire        enabled,              // clk domain
    input  wire        drained,              // clk domain
    output reg         bus_alive             // low while hresetn is asserted
);

    localparam [31:0] BLOCK_ID = 32'hDEC00128;

    localparam [9:0] INDEX_ID      = 10'd0;
    localparam [9:0] INDEX_CTRL    = 10'd1;
    localparam [9:0] INDEX_STATUS  = 10'd2;
    localparam [9:0] INDEX_IRQ_EN  = 10'd3;
    localparam [9:0] INDEX_GROUP0  = 10'd4;
    localparam [9:0] INDEX_GROUP1  = 10'd5;

    localparam [2:0] STATE_IDLE        = 3'd0;
    localparam [2:0] STATE_REGISTER    = 3'd1;
    localparam [2:0] STATE_CONFIG      = 3'd2;
    localparam [2:0] STATE_WINDOW      = 3'd3;
    localparam [2:0] STATE_WINDOW_DONE = 3'd4;
    localparam [2:0] STATE_ERROR_FIRST = 3'd5;
    localparam [2:0] STATE_ERROR_LAST  = 3'd6;

    // BUS RESET STATE
    // The clk side sees hresetn through this flop, so its crossing starts from an hclk register.
    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            bus_alive <= 1'b0;
        end else begin
            bus_alive <= 1'b1;
        end
    end

    // SYNCHRONIZERS FROM CLK
    wire bus_live;
    wire core_reset_seen;
    wire config_acknowledge_seen;
    wire access_acknowledge_seen;
    wire [1:0] event_request_seen;
    wire enabled_seen;
    wire drained_seen;

    // Holds off the first transfers until the synchronizers below carry real samples
    decon_sync u_live_sync (
        .clk     (hclk),
        .reset_n (bus_reset_n),
        .d       (1'b1),
        .q       (bus_live)
    );

    decon_sync u_core_reset_sync (
        .clk     (hclk),
        .reset_n (bus_reset_n),
        .d       (~core_reset_n),
        .q       (core_reset_seen)
    );

    decon_sync u_config_ack_sync (
        .clk     (hclk),
        .reset_n (bus_reset_n),
        .d       (config_acknowledge),
        .q       (config_acknowledge_seen)
    );

    decon_sync u_access_ack_sync (
        .clk     (hclk),
        .reset_n (bus_reset_n),
        .d       (access_acknowledge),
        .q       (access_acknowledge_seen)
    );

    decon_sync u_tile_done_sync (
        .clk     (hclk),
        .reset_n (bus_reset_n),
        .d       (event_request[0]),
        .q       (event_request_seen[0])
    );

    decon_sync u_frame_error_sync (
        .clk     (hclk),
        .reset_n (bus_reset_n),
        .d       (event_request[1]),
        .q       (event_request_seen[1])
    );

    decon_sync u_enabled_sync (
        .clk     (hclk),
        .reset_n (bus_reset_n),
        .d       (enabled),
        .q       (enabled_seen)
    );

    decon_sync u_drained_sync (
        .clk     (hclk),
        .reset_n (bus_reset_n),
        .d       (drained),
        .q       (drained_seen)
    );

    // ADDRESS PHASE
    reg [2:0] state;
    reg [9:0] transfer_index;
    reg       transfer_write;

    wire transfer_start = hsel & hready & htrans[1];
    wire transfer_legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
    wire [9:0] start_index = haddr[11:2];
    wire start_config = hwrite & ((start_index == INDEX_CTRL) | (start_index == INDEX_GROUP0) | (start_index == INDEX_GROUP1));

    reg [2:0] start_state;

    always @(*) begin
        if (!transfer_start) begin
            start_state = STATE_IDLE;
        end else if (!transfer_legal) begin
            start_state = STATE_ERROR_FIRST;
        end else if (haddr[12]) begin
            if (core_reset_seen) begin
                start_state = STATE_ERROR_FIRST;
            end else begin
                start_state = STATE_WINDOW;
            end
        end else if (start_config) begin
            start_state = STATE_CONFIG;
        end else begin
            start_state = STATE_REGISTER;
        end
    end

    always @(posedge hclk) begin
        if (transfer_start) begin
            transfer_index <= start_index;
            transfer_write <= hwrite;
        end
    end

    // CONFIGURATION TRANSFER
    reg config_dirty;

    wire config_pending = config_dirty | (config_request & ~config_acknowledge_seen);
    wire config_hold = config_pending & ~core_reset_seen;
    wire config_start = bus_live & ~core_reset_seen & config_dirty & ~config_request & ~config_acknowledge_seen;
    wire config_busy = config_dirty | config_request | config_acknowledge_seen;
    wire config_write = (state == STATE_CONFIG) & ~config_hold;

    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            config_request <= 1'b0;
        end else if (core_reset_seen) begin
            config_request <= 1'b0;
        end else if (config_start) begin
            config_request <= 1'b1;
        end else if (config_acknowledge_seen) begin
            config_request <= 1'b0;
        end
    end

    // The snapshot that clk captures. It has no reset and loads only when a transfer starts, so
    // neither reset changes it while clk may still take it behind its synchronized request.
    reg        ctrl_enable;
    reg [15:0] group0_thresh;
    reg [1:0]  group0_widen;
    reg [15:0] group1_thresh;
    reg [1:0]  group1_widen;

    always @(posedge hclk) begin
        if (config_start) begin
            config_enable <= ctrl_enable;
            config_thresh0 <= group0_thresh;
            config_widen0 <= group0_widen;
            config_thresh1 <= group1_thresh;
            config_widen1 <= group1_widen;
        end
    end

    // The reset snapshot is owed from the start, so the dirty flag resets to 1
    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            config_dirty <= 1'b1;
        end else if (core_reset_seen | config_write) begin
            config_dirty <= 1'b1;
        end else if (config_start) begin
            config_dirty <= 1'b0;
        end
    end

    // WINDOW ACCESS
    wire access_start = (state == STATE_WINDOW) & bus_live & ~core_reset_seen & ~config_pending & ~access_request & ~access_acknowledge_seen;
    wire access_answer = (state == STATE_WINDOW) & access_request & access_acknowledge_seen & ~core_reset_seen;

    reg [23:0] window_read_data;


    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            access_request <= 1'b0;
        end else if (core_reset_seen | access_answer) begin
            access_request <= 1'b0;
        end else if (access_start) begin
            access_request <= 1'b1;
        end
    end

    // The access's words have no reset and load only when an access starts, so neither reset
    // changes them while clk may still take them behind its synchronized request.
    always @(posedge hclk) begin
        if (access_start) begin
            access_write <= transfer_write;
            access_address <= transfer_index;
            access_write_data <= {hwdata[27:16], hwdata[11:0]};
        end
    end

    always @(posedge hclk) begin
        if (access_answer) begin
            window_read_data <= access_read_data;
        end
    end

    // DATA PHASE
    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_CONFIG: begin
                    if (!config_hold) begin
                        state <= start_state;
                    end
                end
                STATE_WINDOW: begin
                    if (core_reset_seen) begin
                        state <= STATE_ERROR_FIRST;
                    end else if (access_answer) begin
                        state <= access_error ? STATE_ERROR_FIRST : STATE_WINDOW_DONE;
                    end
                end
                STATE_ERROR_FIRST: begin
                    state <= STATE_ERROR_LAST;
                end
                default: begin
                    state <= start_state;
                end
            endcase
        end
    end

    wire wait_state = (state == STATE_WINDOW) | (state == STATE_ERROR_FIRST) | ((state == STATE_CONFIG) & config_hold);

    assign hreadyout = ~wait_state;
    assign hresp = (state == STATE_ERROR_FIRST) | (state == STATE_ERROR_LAST);

    // REGISTERS
    reg [2:0]  status_flags;   // SPEC_STALE, FRAME_ERR, TILE_DONE
    reg [2:0]  irq_enable;

    wire register_write = (state == STATE_REGISTER) & transfer_write;
    wire status_write = register_write & (transfer_index == INDEX_STATUS);
    wire [1:0] event_arrived = event_request_seen & ~event_acknowledge;
    wire [2:0] status_set = {core_reset_seen, event_arrived};
    wire [2:0] status_clear = status_write ? hwdata[2:0] : 3'b000;

    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            event_acknowledge <= 2'b00;
        end else begin
            event_acknowledge <= event_request_seen;
        end
    end

    // An event in the same cycle as a write of 1 wins
    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            status_flags <= 3'b100;
        end else begin
            status_flags <= status_set | (status_flags & ~status_clear);
        end
    end

    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            irq_enable <= 3'b000;
        end else if (register_write & (transfer_index == INDEX_IRQ_EN)) begin
            irq_enable <= hwdata[2:0];
        end
    end

    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(status_flags & irq_enable);
        end
    end

    // ENABLE stays 0 while the spectrum is stale or the core is in reset
    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            ctrl_enable <= 1'b0;
        end else if (core_reset_seen) begin
            ctrl_enable <= 1'b0;
        end else if (config_write & (transfer_index == INDEX_CTRL)) begin
            ctrl_enable <= hwdata[0] & ~status_flags[2];
        end
    end

    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            group0_thresh <= 16'h7FFF;
            group0_widen <= 2'd0;
        end else if (config_write & (transfer_index == INDEX_GROUP0)) begin
            group0_thresh <= hwdata[15:0];
            group0_widen <= hwdata[17:16];
        end
    end

    always @(posedge hclk or negedge bus_reset_n) begin
        if (!bus_reset_n) begin
            group1_thresh <= 16'h7FFF;
            group1_widen <= 2'd0;
        end else if (config_write & (transfer_index == INDEX_GROUP1)) begin
            group1_thresh <= hwdata[15:0];
            group1_widen <= hwdata[17:16];
        end
    end

    // READ DATA
    wire [31:0] status_value = {20'd0, config_busy, core_reset_seen, drained_seen, enabled_seen, 5'd0, status_flags};

    reg [31:0] register_value;

    always @(*) begin
        case (transfer_index)
            INDEX_ID:     register_value = BLOCK_ID;
            INDEX_CTRL:   register_value = {31'd0, ctrl_enable};
            INDEX_STATUS: register_value = status_value;
            INDEX_IRQ_EN: register_value = {29'd0, irq_enable};
            INDEX_GROUP0: register_value = {14'd0, group0_widen, group0_thresh};
            INDEX_GROUP1: register_value = {14'd0, group1_widen, group1_thresh};
            default:      register_value = 32'd0;
        endcase
    end

    always @(*) begin
        if ((state == STATE_REGISTER) & ~transfer_write) begin
            hrdata = register_value;
        end else if ((state == STATE_WINDOW_DONE) & ~transfer_write) begin
            hrdata = {4'd0, window_read_data[23:12], 4'd0, window_read_data[11:0]};
        end else begin
            hrdata = 32'd0;
        end
    end

endmodule
