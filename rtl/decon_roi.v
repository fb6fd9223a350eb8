// Region of interest: threshold, widening, overlap drop and the output stream.
module decon_roi (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // inverse wire transform
    input  wire        sample_valid,
    output wire        sample_ready,
    input  wire        sample_start,
    input  wire [1:0]  sample_phase,
    input  wire [6:0]  sample_tick,
    input  wire [63:0] sample_data,
    input  wire [46:0] sample_info,

    // output stream
    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [1:0]  m_axis_tuser,
    output wire        m_axis_tlast,

    output wire        tile_done,
    output wire        busy
);

    localparam [6:0] FIRST_KEPT = 7'd16;
    localparam [6:0] LAST_KEPT  = 7'd111;
    localparam [6:0] KEPT_END   = 7'd112;

    // Phase and lane of each wire in the beats of the inverse wire transform, two bits per wire.
    localparam [31:0] PHASE_OF_WIRE = 32'h6ce46ce4;
    localparam [31:0] LANE_OF_WIRE  = 32'h56fcab01;

    wire unit_clk;

    reg        tile_active_q;
    reg        out_valid_q;
    reg        spare_valid_q;
    reg        done_q;

    // ROOT CLOCK GATE
    reg clock_on_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // Open while in reset, so that gated flops take the reset on a clock edge
            clock_on_q <= 1'b1;
        end else begin
            clock_on_q <= sample_valid | tile_active_q | out_valid_q | spare_valid_q | done_q;
        end
    end

    decon_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (clock_on_q),
        .test_enable (test_mode),
        .gated_clk   (unit_clk)
    );

    // TILE SETTINGS
    wire        info_group = sample_info[0];
    wire [15:0] info_count = sample_info[16:1];
    wire [11:0] info_base  = sample_info[28:17];

    reg        group_q;
    reg [11:0] base_q;
    reg [15:0] thresh_q;
    reg [1:0]  widen_q;

    // EMISSION STATE
    reg [6:0]   last_in_q;
    reg [6:0]   emit_tick_q;
    reg [6:0]   decide_tick_q;  // emit_tick_q + widen_q, kept as a register off the ready path
    reg [15:0]  pending_q;
    reg         pending_many_q;
    reg [255:0] emit_values_q;
    reg [11:0]  emit_number_q;
    reg [15:0]  sample_count_q;

    wire producer_ready = ~spare_valid_q;
    wire decidable = tile_active_q & (last_in_q == decide_tick_q);
    wire pending_empty = (pending_q == 16'd0);
    wire send = ~pending_empty & producer_ready;
    wire emit_load = decidable & (pending_empty | (send & ~pending_many_q));
    wire trailer_push = tile_active_q & (emit_tick_q == KEPT_END) & pending_empty & producer_ready;

    // INPUT HANDSHAKE
    // A tick's first beat needs a free slot, which the emission load of this cycle may provide.
    wire data_ready = tile_active_q & ((sample_phase != 2'd0) | ~decidable | emit_load);
    wire start_ready = ~tile_active_q & producer_ready;

    assign sample_ready = clock_on_q & (sample_start ? start_ready : data_ready);

    wire accept = sample_valid & sample_ready;
    wire start_accept = accept & sample_start;
    wire data_accept = accept & ~sample_start;
    wire tick_complete = data_accept & (sample_phase == 2'd3);

    always @(posedge unit_clk) begin
        if (start_accept) begin
            group_q <= info_group;
            base_q <= info_base;
            thresh_q <= sample_info[44:29];
            widen_q <= sample_info[46:45];
        end
    end

    // THRESHOLD
    wire [3:0] lane_above;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign lane_above[lane] = $signed(sample_data[16*lane+15:16*lane]) > $signed(thresh_q);
        end
    endgenerate

    // TICK SLOTS AND THRESHOLD WINDOW
    // With widening N, tick t waits in slot t mod 4 until tick t+N has arrived and its keep mask is
    // known. The inverse wire transform sends ticks 16-N to 111+N.
    reg [255:0] slot_0_q;
    reg [255:0] slot_1_q;
    reg [255:0] slot_2_q;
    reg [255:0] slot_3_q;
    reg [111:0] window_q;
    wire [15:0] new_above;

    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_wire
            localparam [1:0] PHASE = PHASE_OF_WIRE[2*w+1:2*w];
            localparam [1:0] LANE = LANE_OF_WIRE[2*w+1:2*w];

            wire        write_wire = data_accept & (sample_phase == PHASE);
            wire [15:0] value = sample_data[16*LANE+15:16*LANE];

            always @(posedge unit_clk) begin
                if (write_wire && (sample_tick[1:0] == 2'd0)) begin
                    slot_0_q[16*w+15:16*w] <= value;
                end
                if (write_wire && (sample_tick[1:0] == 2'd1)) begin
                    slot_1_q[16*w+15:16*w] <= value;
                end
                if (write_wire && (sample_tick[1:0] == 2'd2)) begin
                    slot_2_q[16*w+15:16*w] <= value;
                end
                if (write_wire && (sample_tick[1:0] == 2'd3)) begin
                    slot_3_q[16*w+15:16*w] <= value;
                end
            end

            // The last phase of a tick goes straight into the window.
            if (PHASE == 2'd3) begin : g_last_phase
                assign new_above[w] = lane_above[LANE];
            end else begin : g_early_phase
                reg incoming_above_q;

                always @(posedge unit_clk) begin
                    if (write_wire) begin
                        incoming_above_q <= lane_above[LANE];
                    end
                end

                assign new_above[w] = incoming_above_q;
            end
        end
    endgenerate

    always @(posedge unit_clk) begin
        if (tick_complete) begin
            window_q <= {window_q[95:0], new_above};
        end
    end

    // KEEP MASK
    // When tick t is decided, the window holds ticks t+N (lowest) down to t+N-6, so the ticks
    // within the widening are the lowest 2N+1 entries.
    wire [15:0] keep = window_q[15:0]
                     | ({16{widen_q != 2'd0}} & (window_q[31:16] | window_q[47:32]))
                     | ({16{widen_q[1]}} & (window_q[63:48] | window_q[79:64]))
                     | ({16{widen_q == 2'd3}} & (window_q[95:80] | window_q[111:96]));

    // SAMPLE SELECTION
    wire [15:0] pending_lowest = pending_q & (~pending_q + 16'd1);
    wire [15:0] pending_rest = pending_q & ~pending_lowest;
    wire [15:0] pending_next = emit_load ? keep : pending_rest;

    reg [3:0]  send_wire;
    reg [15:0] send_value;
    integer    index;

    always @(*) begin
        send_wire = 4'd0;
        send_value = 16'd0;
        for (index = 0; index < 16; index = index + 1) begin
            send_wire = send_wire | ({4{pending_lowest[index]}} & index[3:0]);
            send_value = send_value | ({16{pending_lowest[index]}} & emit_values_q[16*index +: 16]);
        end
    end

    reg [255:0] slot_current;

    always @(*) begin
        case (emit_tick_q[1:0])
            2'd0: slot_current = slot_0_q;
            2'd1: slot_current = slot_1_q;
            2'd2: slot_current = slot_2_q;
            default: slot_current = slot_3_q;
        endcase
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_active_q <= 1'b0;
            last_in_q <= 7'd0;
            emit_tick_q <= 7'd0;
            decide_tick_q <= 7'd0;
            pending_q <= 16'd0;
            pending_many_q <= 1'b0;
            sample_count_q <= 16'd0;
        end else begin
            if (start_accept) begin
                tile_active_q <= 1'b1;
                last_in_q <= FIRST_KEPT - 7'd1 - {5'd0, sample_info[46:45]};
                emit_tick_q <= FIRST_KEPT;
                decide_tick_q <= FIRST_KEPT + {5'd0, sample_info[46:45]};
                sample_count_q <= 16'd0;
            end
            if (trailer_push) begin
                tile_active_q <= 1'b0;
            end
            if (tick_complete) begin
                last_in_q <= sample_tick;
            end
            if (emit_load) begin
                emit_tick_q <= emit_tick_q + 7'd1;
                decide_tick_q <= decide_tick_q + 7'd1;
            end
            if (emit_load || send) begin
                pending_q <= pending_next;
                pending_many_q <= |(pending_next & (pending_next - 16'd1));
            end
            if (send) begin
                sample_count_q <= sample_count_q + 16'd1;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (emit_load) begin
            emit_values_q <= slot_current;
            emit_number_q <= base_q + {5'd0, emit_tick_q};
        end
    end

    // BEAT FORMATS
    wire        push = start_accept | trailer_push | send;
    wire [11:0] header_number = info_base + {5'd0, FIRST_KEPT};
    wire [11:0] trailer_number = base_q + {5'd0, LAST_KEPT};
    wire [31:0] push_data = start_accept ? {info_count, 4'h0, header_number}
                          : (trailer_push ? {sample_count_q, 4'h1, trailer_number}
                          : {send_value, send_wire, emit_number_q});
    wire [1:0]  push_user = {start_accept | trailer_push, start_accept ? info_group : group_q};
    wire        push_last = trailer_push;

    // OUTPUT REGISTER AND SPARE
    // The spare register takes a beat while the output register is stalled, so the emission never
    // waits on m_axis_tready within a cycle.
    reg [31:0] out_data_q;
    reg [1:0]  out_user_q;
    reg        out_last_q;
    reg [31:0] spare_data_q;
    reg [1:0]  spare_user_q;
    reg        spare_last_q;

    wire take = out_valid_q & m_axis_tready;
    wire out_open = ~out_valid_q | take;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            spare_valid_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            done_q <= take & out_last_q;
            if (out_open) begin
                out_valid_q <= spare_valid_q | push;
                spare_valid_q <= 1'b0;
            end else if (push) begin
                spare_valid_q <= 1'b1;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (out_open && spare_valid_q) begin
            out_data_q <= spare_data_q;
        end else if (out_open && push) begin
            out_data_q <= push_data;
        end
    end

    // Control outputs are defined from reset onwards
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_user_q <= 2'd0;
            out_last_q <= 1'b0;
        end else if (out_open && spare_valid_q) begin
            out_user_q <= spare_user_q;
            out_last_q <= spare_last_q;
        end else if (out_open && push) begin
            out_user_q <= push_user;
            out_last_q <= push_last;
        end
    end

    always @(posedge unit_clk) begin
        if (!out_open && push) begin
            spare_data_q <= push_data;
            spare_user_q <= push_user;
            spare_last_q <= push_last;
        end
    end

    assign m_axis_tdata = out_data_q;
    assign m_axis_tvalid = out_valid_q;
    assign m_axis_tuser = out_user_q;
    assign m_axis_tlast = out_last_q;
    assign tile_done = done_q;
    assign busy = tile_active_q | out_valid_q | spare_valid_q;

endmodule
