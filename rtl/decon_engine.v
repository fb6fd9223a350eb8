// Time-transform engine: frame scheduler, input and output sides and the seven SDF stages.
module decon_engine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // input corner turn
    input  wire        tile_ready,
    input  wire [46:0] tile_info,
    output wire        ict_read_enable,
    output wire [8:0]  ict_read_address,
    input  wire [63:0] ict_read_data,
    output wire        ict_release,

    // spectrum multiply
    output wire        forward_valid,
    output wire [2:0]  forward_bin,
    output wire [6:0]  forward_frequency,
    output wire [31:0] forward_data,
    output wire        fsb_read_enable,
    output wire [8:0]  fsb_read_address,
    input  wire [63:0] fsb_read_data,

    // output corner turn
    input  wire [1:0]  oct_free,
    output wire        oct_write_valid,
    output wire        oct_write_buffer,
    output wire [8:0]  oct_write_address,
    output wire        oct_write_half,
    output wire [31:0] oct_write_data,
    output wire        oct_tile_complete,
    output wire [46:0] oct_tile_info,

    output wire        busy
);

    localparam [1:0] KIND_NONE    = 2'd0;
    localparam [1:0] KIND_FORWARD = 2'd1;
    localparam [1:0] KIND_INVERSE = 2'd2;
    localparam [1:0] KIND_FLUSH   = 2'd3;

    // Covers the 36 cycles from the last flush read slot to the output register, and the pulses after it.
    localparam [5:0] DRAIN_CYCLES = 6'd44;

    wire unit_clk;

    reg        running_q;
    reg [1:0]  kind_q;
    reg [2:0]  bin_q;
    reg [6:0]  count_q;
    reg        tile_buffer_q;
    reg        next_buffer_q;
    reg [5:0]  drain_count_q;
    reg [46:0] tile_info_0_q;
    reg [46:0] tile_info_1_q;

    wire draining    = (drain_count_q != 6'd0);
    wire start_ready = tile_ready & (next_buffer_q ? oct_free[1] : oct_free[0]);

    // ROOT CLOCK GATE
    reg clock_on_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // Open while in reset, so that gated flops take the reset on a clock edge
            clock_on_q <= 1'b1;
        end else begin
            clock_on_q <= running_q | draining | start_ready;
        end
    end

    decon_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (clock_on_q),
        .test_enable (test_mode),
        .gated_clk   (unit_clk)
    );

    // FRAME SCHEDULER
    wire frame_end  = running_q & (count_q == 7'd127);
    wire last_bin   = (bin_q == 3'd7);
    wire tile_start = start_ready & (~running_q | (frame_end & last_bin & (kind_q == KIND_INVERSE)) | (frame_end & (kind_q == KIND_FLUSH)));

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            running_q     <= 1'b0;
            kind_q        <= KIND_NONE;
            bin_q         <= 3'd0;
            count_q       <= 7'd0;
            tile_buffer_q <= 1'b0;
            next_buffer_q <= 1'b0;
            drain_count_q <= 6'd0;
        end else if (tile_start) begin
            running_q     <= 1'b1;
            kind_q        <= KIND_FORWARD;
            bin_q         <= 3'd0;
            count_q       <= 7'd0;
            tile_buffer_q <= next_buffer_q;
            next_buffer_q <= ~next_buffer_q;
            drain_count_q <= 6'd0;
        end else if (running_q) begin
            count_q <= count_q + 7'd1;
            if (frame_end) begin
                bin_q <= bin_q + 3'd1;
                if (kind_q == KIND_FORWARD & last_bin) begin
                    kind_q <= KIND_INVERSE;
                end else if (kind_q == KIND_INVERSE & last_bin) begin
                    kind_q <= KIND_FLUSH;
                end else if (kind_q == KIND_FLUSH) begin
                    running_q     <= 1'b0;
                    kind_q        <= KIND_NONE;
                    drain_count_q <= DRAIN_CYCLES;
                end
            end
        end else if (draining) begin
            drain_count_q <= drain_count_q - 6'd1;
        end
    end

    // TILE INFORMATION
    // Taken one cycle after the start, from a registered enable: tile_start
    // comes from u_ict through the start logic, too late for the clock gate
    // of these registers. u_ict holds tile_info until its release, after the
    // last forward read.
    reg capture_0_q;
    reg capture_1_q;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_0_q <= 1'b0;
            capture_1_q <= 1'b0;
        end else begin
            capture_0_q <= tile_start & ~next_buffer_q;
            capture_1_q <= tile_start & next_buffer_q;
        end
    end

    always @(posedge unit_clk) begin
        if (capture_0_q) begin
            tile_info_0_q <= tile_info;
        end
        if (capture_1_q) begin
            tile_info_1_q <= tile_info;
        end
    end

    // READ ISSUE
    // Cycle c of a frame carries index {c6,c5,c4,c0,c3,c2,c1}, and a spectrum word holds k and k + 8.
    assign ict_read_enable  = running_q & (kind_q == KIND_FORWARD);
    assign ict_read_address = {count_q[6:4], count_q[0], count_q[3:1], bin_q[2:1]};
    assign fsb_read_enable  = running_q & (kind_q == KIND_INVERSE) & ~count_q[0];
    assign fsb_read_address = {bin_q, count_q[6:4], count_q[3:1]};

    assign busy = running_q | draining;

    // FRAME TABLE
    // Frames leave the pipeline in the order they enter, at most three in flight.
    reg [1:0] in_frame_q;
    reg [1:0] out_frame_q;
    reg [5:0] frame_table_q [0:3];     // {buffer, bin, kind}

    integer entry;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame_q <= 2'd0;
            for (entry = 0; entry < 4; entry = entry + 1) begin
                frame_table_q[entry] <= {4'd0, KIND_NONE};
            end
        end else if (running_q) begin
            if (count_q == 7'd0) begin
                frame_table_q[in_frame_q] <= {tile_buffer_q, bin_q, kind_q};
            end
            if (frame_end) begin
                in_frame_q <= in_frame_q + 2'd1;
            end
        end
    end

    // INPUT PIPELINE
    reg        valid_1_q;
    reg        valid_2_q;
    reg        valid_3_q;
    reg        last_read_1_q;
    reg        last_read_2_q;
    reg        last_read_3_q;
    reg [6:0]  position_1_q;
    reg [6:0]  position_2_q;
    reg [6:0]  position_3_q;
    reg [1:0]  kind_1_q;
    reg [1:0]  kind_2_q;
    reg [1:0]  kind_3_q;
    reg        half_1_q;
    reg        half_2_q;
    reg [31:0] read_data_q;
    reg        input_valid_q;
    reg [6:0]  input_position_q;
    reg [31:0] input_data_q;
    reg [31:0] delay_0_q;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1_q     <= 1'b0;
            valid_2_q     <= 1'b0;
            valid_3_q     <= 1'b0;
            input_valid_q <= 1'b0;
            last_read_1_q <= 1'b0;
            last_read_2_q <= 1'b0;
            last_read_3_q <= 1'b0;
        end else begin
            valid_1_q     <= running_q;
            valid_2_q     <= valid_1_q;
            valid_3_q     <= valid_2_q;
            input_valid_q <= valid_3_q;
            last_read_1_q <= frame_end & last_bin & (kind_q == KIND_FORWARD);
            last_read_2_q <= last_read_1_q;
            last_read_3_q <= last_read_2_q;
        end
    end

    always @(posedge unit_clk) begin
        if (running_q) begin
            position_1_q <= count_q;
            kind_1_q     <= kind_q;
            half_1_q     <= bin_q[0];
        end
        if (valid_1_q) begin
            position_2_q <= position_1_q;
            kind_2_q     <= kind_1_q;
            half_2_q     <= half_1_q;
        end
        if (valid_2_q) begin
            position_3_q <= position_2_q;
            kind_3_q     <= kind_2_q;
        end
    end

    // Register the memory word right after the macro's read register, one half only.
    always @(posedge unit_clk) begin
        if (valid_2_q & (kind_2_q == KIND_FORWARD)) begin
            read_data_q <= half_2_q ? ict_read_data[63:32] : ict_read_data[31:0];
        end
        if (valid_2_q & (kind_2_q == KIND_INVERSE)) begin
            read_data_q <= position_2_q[0] ? fsb_read_data[63:32] : fsb_read_data[31:0];
        end
    end

    // Inverse frames take the conjugate, and the flush frame is zero.
    wire [15:0] read_im_negated = (read_data_q[31:16] == 16'h8000) ? 16'h7fff : (16'd0 - read_data_q[31:16]);

    always @(posedge unit_clk) begin
        if (valid_3_q) begin
            input_position_q <= position_3_q;
            case (kind_3_q)
                KIND_FORWARD: input_data_q <= read_data_q;
                KIND_INVERSE: input_data_q <= {read_im_negated, read_data_q[15:0]};
                default:      input_data_q <= 32'd0;
            endcase
        end
    end

    assign ict_release = last_read_3_q;

    // STAGE 0 DELAY RING
    // The 64-value line is a ring in u_dl_ram addressed by position, read three cycles ahead of use.
    wire [31:0] ring_read_data;
    wire        push_0_valid;
    wire [31:0] push_0_data;
    reg         ring_write_q;
    reg  [5:0]  ring_address_q;
    reg  [31:0] ring_data_q;

    decon_sram_2p256x32 u_dl_ram (
        .clk           (unit_clk),
        .write_enable  (ring_write_q),
        .write_address ({2'b00, ring_address_q}),
        .write_data    (ring_data_q),
        .read_enable   (valid_1_q),
        .read_address  ({2'b00, position_1_q[5:0]}),
        .read_data     (ring_read_data)
    );

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_write_q <= 1'b0;
        end else begin
            ring_write_q <= push_0_valid;
        end
    end

    always @(posedge unit_clk) begin
        if (push_0_valid) begin
            ring_address_q <= input_position_q[5:0];
            ring_data_q    <= push_0_data;
        end
        if (valid_3_q) begin
            delay_0_q <= ring_read_data;
        end
    end

    // SDF STAGES AND ROTATIONS
    wire        stage_valid    [0:6];
    wire [6:0]  stage_position [0:6];
    wire [31:0] stage_data     [0:6];
    wire        rotated_valid    [0:5];
    wire [6:0]  rotated_position [0:5];
    wire [31:0] rotated_data     [0:5];

    decon_sdf_stage #(.DELAY_BIT(6), .SCALE(1)) u_stage0 (
        .clk          (unit_clk),
        .rst_n        (rst_n),
        .in_valid     (input_valid_q),
        .in_position  (input_position_q),
        .in_data      (input_data_q),
        .delay_data   (delay_0_q),
        .push_valid   (push_0_valid),
        .push_data    (push_0_data),
        .out_valid    (stage_valid[0]),
        .out_position (stage_position[0]),
        .out_data     (stage_data[0])
    );

    genvar stage;

    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : g_twiddle
            decon_twiddle_rotator #(.STAGE(stage)) u_rotator (
                .clk          (unit_clk),
                .rst_n        (rst_n),
                .in_valid     (stage_valid[stage]),
                .in_position  (stage_position[stage]),
                .in_data      (stage_data[stage]),
                .out_valid    (rotated_valid[stage]),
                .out_position (rotated_position[stage]),
                .out_data     (rotated_data[stage])
            );
        end
    endgenerate

    decon_diagonal_rotator u_rotator4 (
        .clk          (unit_clk),
        .rst_n        (rst_n),
        .in_valid     (stage_valid[4]),
        .in_position  (stage_position[4]),
        .in_data      (stage_data[4]),
        .out_valid    (rotated_valid[4]),
        .out_position (rotated_position[4]),
        .out_data     (rotated_data[4])
    );

    decon_quarter_rotator u_rotator5 (
        .clk          (unit_clk),
        .rst_n        (rst_n),
        .in_valid     (stage_valid[5]),
        .in_position  (stage_position[5]),
        .in_data      (stage_data[5]),
        .out_valid    (rotated_valid[5]),
        .out_position (rotated_position[5]),
        .out_data     (rotated_data[5])
    );

    // Delays by stage are 32, 16, 1, 8, 4 and 2 because position bit 0 carries index bit 3.
    generate
        for (stage = 1; stage < 7; stage = stage + 1) begin : g_stage
            localparam DELAY_BIT = (stage == 1) ? 5 : (stage == 2) ? 4 : (stage == 3) ? 0 : (7 - stage);

            wire        push_valid;
            wire [31:0] push_data;
            wire [31:0] delay_data;

            decon_delay_line #(.DEPTH(1 << DELAY_BIT)) u_delay (
                .clk      (unit_clk),
                .push     (push_valid),
                .in_data  (push_data),
                .out_data (delay_data)
            );

            decon_sdf_stage #(.DELAY_BIT(DELAY_BIT), .SCALE(1 - stage % 2)) u_stage (
                .clk          (unit_clk),
                .rst_n        (rst_n),
                .in_valid     (rotated_valid[stage-1]),
                .in_position  (rotated_position[stage-1]),
                .in_data      (rotated_data[stage-1]),
                .delay_data   (delay_data),
                .push_valid   (push_valid),
                .push_data    (push_data),
                .out_valid    (stage_valid[stage]),
                .out_position (stage_position[stage]),
                .out_data     (stage_data[stage])
            );
        end
    endgenerate

    // OUTPUT REGISTER
    reg        out_valid_q;
    reg [1:0]  out_kind_q;
    reg [2:0]  out_bin_q;
    reg        out_buffer_q;
    reg [6:0]  out_position_q;
    reg [31:0] out_data_q;
    reg        complete_q;
    reg        complete_buffer_q;

    wire [5:0]  out_entry  = frame_table_q[out_frame_q];
    wire [1:0]  entry_kind = out_entry[1:0];
    wire [31:0] result     = stage_data[6];
    wire [15:0] result_im_negated = (result[31:16] == 16'h8000) ? 16'h7fff : (16'd0 - result[31:16]);

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_frame_q <= 2'd3;
            out_valid_q <= 1'b0;
            out_kind_q  <= KIND_NONE;
            complete_q  <= 1'b0;
        end else begin
            out_valid_q <= stage_valid[6];
            if (stage_valid[6]) begin
                out_kind_q <= entry_kind;
                if (stage_position[6] == 7'd127) begin
                    out_frame_q <= out_frame_q + 2'd1;
                end
            end
            complete_q <= out_valid_q & (out_kind_q == KIND_INVERSE) & (out_bin_q == 3'd7) & (out_position_q == 7'd127);
        end
    end

    always @(posedge unit_clk) begin
        if (stage_valid[6]) begin
            out_bin_q      <= out_entry[4:2];
            out_buffer_q   <= out_entry[5];
            out_position_q <= stage_position[6];
            out_data_q     <= (entry_kind == KIND_INVERSE) ? {result_im_negated, result[15:0]} : result;
        end
        if (out_valid_q) begin
            complete_buffer_q <= out_buffer_q;
        end
    end

    // Output cycle c carries frequency or tick {c1,c2,c3,c0,c4,c5,c6}.
    wire [6:0] out_index = {out_position_q[1], out_position_q[2], out_position_q[3], out_position_q[0],
                            out_position_q[4], out_position_q[5], out_position_q[6]};

    assign forward_valid     = out_valid_q & (out_kind_q == KIND_FORWARD);
    assign forward_bin       = out_bin_q;
    assign forward_frequency = out_index;
    assign forward_data      = out_data_q;

    assign oct_write_valid   = out_valid_q & (out_kind_q == KIND_INVERSE);
    assign oct_write_buffer  = out_buffer_q;
    assign oct_write_address = {out_index, out_bin_q[2:1]};
    assign oct_write_half    = out_bin_q[0];
    assign oct_write_data    = out_data_q;
    assign oct_tile_complete = complete_q;
    assign oct_tile_info     = complete_buffer_q ? tile_info_1_q : tile_info_0_q;

endmodule
