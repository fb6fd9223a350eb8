`timescale 1ns / 1ps

module ahb_tb;

    // CLOCKS AND RESETS
    reg hclk = 1'b0;
    reg clk = 1'b0;
    reg hresetn = 1'b0;
    reg rst_n_pin = 1'b0;
    reg test_mode = 1'b0;

    always #10.0 hclk = ~hclk;
    always #4.1665 clk = ~clk;

    wire rst_n;

    decon_reset_sync u_rst_sync (
        .clk         (clk),
        .reset_in_n  (rst_n_pin),
        .test_mode   (test_mode),
        .reset_out_n (rst_n)
    );

    // DEVICE UNDER TEST
    reg         hsel = 1'b0;
    reg  [12:0] haddr = 13'd0;
    reg  [1:0]  htrans = 2'b00;
    reg         hwrite = 1'b0;
    reg  [2:0]  hsize = 3'b010;
    reg  [31:0] hwdata = 32'd0;
    wire        hreadyout;
    wire        hresp;
    wire [31:0] hrdata;
    wire        irq;

    reg         drained = 1'b1;
    reg         tile_done = 1'b0;
    reg         frame_error = 1'b0;
    wire        enable;
    wire [15:0] thresh0;
    wire [1:0]  widen0;
    wire [15:0] thresh1;
    wire [1:0]  widen1;
    wire        window_request;
    wire        window_write;
    wire [9:0]  window_address;
    wire [23:0] window_write_data;
    reg  [23:0] window_read_data;
    reg         window_done;

    decon_ahb dut (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hwdata            (hwdata),
        .hready            (hreadyout),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .hrdata            (hrdata),
        .irq               (irq),
        .drained           (drained),
        .tile_done         (tile_done),
        .frame_error       (frame_error),
        .window_read_data  (window_read_data),
        .window_done       (window_done),
        .enable            (enable),
        .thresh0           (thresh0),
        .widen0            (widen0),
        .thresh1           (thresh1),
        .widen1            (widen1),
        .window_request    (window_request),
        .window_write      (window_write),
        .window_address    (window_address),
        .window_write_data (window_write_data)
    );

    integer errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // SPECTRUM WINDOW STUB
    reg  [23:0] spectrum [0:1023];
    reg  [1:0]  stub_count = 2'd0;
    integer     window_accesses = 0;
    reg         last_request = 1'b0;
    reg         last_enable = 1'b0;
    reg         last_drained = 1'b0;
    reg         last_done = 1'b0;
    reg         last_write = 1'b0;
    reg  [9:0]  last_address = 10'd0;
    reg  [23:0] last_write_data = 24'd0;

    initial begin
        for (int i = 0; i < 1024; i++) begin
            spectrum[i] = 24'h000000;
        end
        window_done = 1'b0;
        window_read_data = 24'd0;
    end

    always @(posedge clk) begin
        window_done <= 1'b0;
        if (!window_request) begin
            stub_count <= 2'd0;
        end else if (!window_done) begin
            if (stub_count == 2'd2) begin
                stub_count <= 2'd0;
                window_done <= 1'b1;
                window_read_data <= spectrum[window_address];
                if (window_write) begin
                    spectrum[window_address] <= window_write_data;
                end
                window_accesses = window_accesses + 1;
            end else begin
                stub_count <= stub_count + 2'd1;
            end
        end
    end

    // Window port rules seen from the spectrum multiply
    always @(posedge clk) begin
        if (window_request & ~last_request) begin
            check(~last_enable & last_drained, "window request raised while enabled or not drained");
        end
        if (window_request & last_request) begin
            check((window_write == last_write) & (window_address == last_address) & (window_write_data == last_write_data),
                  "window request changed while held");
        end
        if (~window_request & last_request & rst_n) begin
            check(last_done, "window request dropped before window_done");
        end
        last_request <= window_request;
        last_enable <= enable;
        last_drained <= drained;
        last_done <= window_done;
        last_write <= window_write;
        last_address <= window_address;
        last_write_data <= window_write_data;
    end

    // CAPTURED SNAPSHOTS
    reg [36:0] capture_log [0:63];
    integer    capture_count = 0;

    always @(posedge clk) begin
        if (dut.u_core.config_capture) begin
            capture_log[capture_count] <= {dut.u_core.config_enable, dut.u_core.config_thresh0, dut.u_core.config_widen0,
                                           dut.u_core.config_thresh1, dut.u_core.config_widen1};
            capture_count <= capture_count + 1;
        end
    end

    function automatic [36:0] snapshot(input bit en, input [17:0] group0, input [17:0] group1);
        snapshot = {en, group0[15:0], group0[17:16], group1[15:0], group1[17:16]};
    endfunction

    // EVENT ARRIVALS AND IRQ
    integer tile_done_arrivals = 0;
    integer frame_error_arrivals = 0;
    reg     irq_expected = 1'b0;
    reg     irq_checked = 1'b0;

    always @(posedge hclk) begin
        if (hresetn) begin
            if (dut.u_slave.event_arrived[0]) begin
                tile_done_arrivals = tile_done_arrivals + 1;
            end
            if (dut.u_slave.event_arrived[1]) begin
                frame_error_arrivals = frame_error_arrivals + 1;
            end
        end
    end

    always @(negedge hclk) begin
        if (hresetn & irq_checked) begin
            check(irq == irq_expected, "irq does not follow STATUS and IRQ_EN one cycle later");
        end
        irq_expected <= |(dut.u_slave.status_flags & dut.u_slave.irq_enable);
        irq_checked <= hresetn;
    end

    // Reset values at the port during hresetn
    always @(negedge hclk) begin
        if (!hresetn) begin
            check(hreadyout & ~hresp, "hreadyout low or hresp high during hresetn");
        end
    end

    // AHB MASTER
    // Transfers are queued and then run pipelined. Every run starts just after an hclk edge.
    reg        queue_write [0:15];
    reg [12:0] queue_address [0:15];
    reg [2:0]  queue_size [0:15];
    reg [31:0] queue_write_data [0:15];
    reg [31:0] result_data [0:15];
    reg        result_error [0:15];
    reg        result_shape [0:15];
    integer    result_waits [0:15];
    integer    queue_length = 0;

    task automatic queue(input bit write, input [12:0] address, input [31:0] data, input [2:0] size = 3'b010);
        queue_write[queue_length] = write;
        queue_address[queue_length] = address;
        queue_write_data[queue_length] = data;
        queue_size[queue_length] = size;
        result_waits[queue_length] = 0;
        result_error[queue_length] = 1'bx;
        queue_length = queue_length + 1;
    endtask

    task automatic drive_address(input integer index);
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = queue_write[index];
        haddr = queue_address[index];
        hsize = queue_size[index];
    endtask

    task automatic drive_idle();
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = 13'd0;
        hsize = 3'b010;
    endtask

    task automatic run();
        integer next;
        integer in_address;
        integer in_data;
        bit     ready;
        bit     response;
        bit     last_wait_error;
        reg [31:0] data;
        next = 0;
        in_address = -1;
        in_data = -1;
        last_wait_error = 1'b0;
        if (queue_length > 0) begin
            drive_address(0);
            in_address = 0;
            next = 1;
        end
        while ((in_address >= 0) || (in_data >= 0)) begin
            @(negedge hclk);
            ready = hreadyout;
            response = hresp;
            data = hrdata;
            @(posedge hclk);
            #1;
            if (!hresetn) begin
                drive_idle();
                break;
            end
            if (in_data >= 0) begin
                if (ready) begin
                    result_data[in_data] = data;
                    result_error[in_data] = response;
                    result_shape[in_data] = response ? last_wait_error : 1'b1;
                end else begin
                    result_waits[in_data] = result_waits[in_data] + 1;
                    last_wait_error = response;
                end
            end
            if (ready) begin
                in_data = in_address;
                last_wait_error = 1'b0;
                if (in_data >= 0) begin
                    hwdata = queue_write_data[in_data];
                end
                if (next < queue_length) begin
                    drive_address(next);
                    in_address = next;
                    next = next + 1;
                end else begin
                    drive_idle();
                    in_address = -1;
                end
            end
        end
        queue_length = 0;
    endtask

    task automatic sync_hclk();
        @(posedge hclk);
        #1;
    endtask

    task automatic write_word(input [12:0] address, input [31:0] data, input bit expect_error = 1'b0);
        queue(1'b1, address, data);
        run();
        check(result_error[0] == expect_error, $sformatf("write 0x%03h: unexpected response %0d", address, result_error[0]));
        check(result_shape[0], $sformatf("write 0x%03h: ERROR is not two cycles", address));
    endtask

    task automatic read_word(input [12:0] address, output [31:0] data, input bit expect_error = 1'b0);
        queue(1'b0, address, 32'd0);
        run();
        data = result_data[0];
        check(result_error[0] == expect_error, $sformatf("read 0x%03h: unexpected response %0d", address, result_error[0]));
        check(result_shape[0], $sformatf("read 0x%03h: ERROR is not two cycles", address));
    endtask

    task automatic expect_word(input [12:0] address, input [31:0] mask, input [31:0] expected);
        reg [31:0] value;
        read_word(address, value);
        check((value & mask) == (expected & mask), $sformatf("read 0x%03h = 0x%08h, expected 0x%08h under 0x%08h", address, value, expected, mask));
    endtask

    task automatic wait_hclk(input integer cycles);
        repeat (cycles) @(posedge hclk);
        #1;
    endtask

    task automatic wait_config_idle();
        integer guard;
        guard = 0;
        while (((hrdata_status() >> 11) & 1) && (guard < 200)) begin
            wait_hclk(1);
            guard = guard + 1;
        end
        check(guard < 200, "configuration transfer never finished");
        wait_hclk(8);
    endtask

    function automatic [31:0] hrdata_status();
        hrdata_status = dut.u_slave.status_value;
    endfunction

    task automatic pulse_events(input [1:0] first, input [1:0] second);
        @(posedge clk);
        #0.5;
        tile_done = first[0];
        frame_error = first[1];
        @(posedge clk);
        #0.5;
        tile_done = second[0];
        frame_error = second[1];
        @(posedge clk);
        #0.5;
        tile_done = 1'b0;
        frame_error = 1'b0;
    endtask

    localparam [12:0] ADDRESS_ID = 13'h000;
    localparam [12:0] ADDRESS_CTRL = 13'h004;
    localparam [12:0] ADDRESS_STATUS = 13'h008;
    localparam [12:0] ADDRESS_IRQ_EN = 13'h00C;
    localparam [12:0] ADDRESS_GROUP0 = 13'h010;
    localparam [12:0] ADDRESS_GROUP1 = 13'h014;

    function automatic [12:0] window_address_of(input integer bin, input integer k);
        window_address_of = 13'h1000 + 13'(4 * (128 * bin + k));
    endfunction

    // RESETS STRUCK ACROSS A CROSSING
    // From the transfer's start until clk captures the snapshot sent after the release, clk must
    // hold the old or the new settings of both groups, never a mixture or the reset values.
    localparam [31:0] STRIKE_GROUP0_OLD = 32'h0001_0000;
    localparam [31:0] STRIKE_GROUP0_NEW = 32'h0002_00C8;
    localparam [31:0] STRIKE_GROUP1 = 32'h0003_0055;

    reg        settings_guarded = 1'b0;
    reg [35:0] settings_old;
    reg [35:0] settings_new;
    realtime   request_rise = 0.0;
    realtime   strike_release = 1.0e18;
    integer    strikes_old = 0;
    integer    strikes_new = 0;
    integer    settings_faults = 0;
    reg [35:0] settings_seen;

    always @(posedge dut.u_slave.config_request) begin
        request_rise = $realtime;
    end

    always @(posedge clk) begin
        if (settings_guarded) begin
            if (({thresh0, widen0, thresh1, widen1} != settings_old) & ({thresh0, widen0, thresh1, widen1} != settings_new)) begin
                settings_faults = settings_faults + 1;
                settings_seen = {thresh0, widen0, thresh1, widen1};
            end
            if (dut.u_core.config_capture & (request_rise > strike_release)) begin
                settings_guarded <= 1'b0;
                if ({thresh0, widen0, thresh1, widen1} == settings_old) begin
                    strikes_old = strikes_old + 1;
                end else begin
                    strikes_new = strikes_new + 1;
                end
                check({dut.u_core.config_enable, dut.u_core.config_thresh0, dut.u_core.config_widen0,
                       dut.u_core.config_thresh1, dut.u_core.config_widen1} == snapshot(0, 18'h07FFF, 18'h07FFF),
                      "first snapshot after the struck hresetn is not the reset snapshot");
            end
        end
    end

    task automatic strike_config(input real delay, input real width);
        write_word(ADDRESS_STATUS, 32'h7);
        write_word(ADDRESS_GROUP1, STRIKE_GROUP1);
        write_word(ADDRESS_GROUP0, STRIKE_GROUP0_OLD);
        write_word(ADDRESS_CTRL, 32'h1);
        wait_config_idle();
        check(enable & ({thresh0, widen0} == {STRIKE_GROUP0_OLD[15:0], STRIKE_GROUP0_OLD[17:16]}), "settings before the hresetn strike");
        settings_old = {STRIKE_GROUP0_OLD[15:0], STRIKE_GROUP0_OLD[17:16], STRIKE_GROUP1[15:0], STRIKE_GROUP1[17:16]};
        settings_new = {STRIKE_GROUP0_NEW[15:0], STRIKE_GROUP0_NEW[17:16], STRIKE_GROUP1[15:0], STRIKE_GROUP1[17:16]};
        strike_release = 1.0e18;
        settings_faults = 0;
        settings_guarded = 1'b1;
        fork
            write_word(ADDRESS_GROUP0, STRIKE_GROUP0_NEW);
            begin
                @(posedge dut.u_slave.config_request);
                #(delay);
                hresetn = 1'b0;
                #(width);
                strike_release = $realtime;
                hresetn = 1'b1;
            end
        join
        sync_hclk();
        wait_config_idle();
        check(settings_faults == 0, $sformatf("hresetn struck %.1f ns into the transfer for %.0f ns: clk held thresh0 %04h widen0 %0d thresh1 %04h widen1 %0d for %0d cycles, neither the old nor the new settings",
                                              delay, width, settings_seen[35:20], settings_seen[19:18], settings_seen[17:2], settings_seen[1:0], settings_faults));
        check(~settings_guarded, $sformatf("no snapshot after hresetn struck %.1f ns into the transfer", delay));
        settings_guarded = 1'b0;
    endtask

    // A window access that clk refuses answers ERROR, whenever rst_n strikes after the refusal
    task automatic strike_window(input real delay, input bit write, input real width);
        write_word(ADDRESS_STATUS, 32'h7);
        write_word(ADDRESS_CTRL, 32'h1);
        wait_config_idle();
        check(enable, "clk-side enable not set before the rst_n strike");
        fork
            begin
                queue(write, window_address_of(4, 10), 32'h0123_0456);
                run();
            end
            begin
                @(posedge dut.u_core.access_acknowledge);
                #(delay);
                rst_n_pin = 1'b0;
                #(width);
                rst_n_pin = 1'b1;
            end
        join
        check(result_error[0] & result_shape[0], $sformatf("refused window %s answered OKAY with rst_n struck %.1f ns after the refusal",
                                                           write ? "write" : "read", delay));
        wait (rst_n);
        wait_hclk(4);
        wait_config_idle();
    endtask

    // TESTS
    reg [31:0] value;
    integer    mark;
    integer    arrivals;
    bit        enable_seen;

    initial begin
        // Reset both domains, then release hresetn and access in the first cycle
        repeat (4) @(posedge hclk);
        rst_n_pin = 1'b1;
        repeat (4) @(posedge hclk);
        #1;
        hresetn = 1'b1;
        queue(1'b1, ADDRESS_IRQ_EN, 32'h5);
        queue(1'b1, ADDRESS_GROUP0, 32'h0002_0123);
        run();
        check(result_waits[0] == 0, "write in the first cycle after hresetn was not taken at once");
        check(~result_error[0] & ~result_error[1], "first writes after hresetn answered ERROR");
        check(result_waits[1] > 0, "GROUP0 write did not wait for the reset snapshot");
        expect_word(ADDRESS_IRQ_EN, 32'hFFFFFFFF, 32'h5);
        expect_word(ADDRESS_GROUP0, 32'hFFFFFFFF, 32'h0002_0123);
        wait_config_idle();
        check(capture_count == 2, $sformatf("expected 2 snapshots after hresetn, saw %0d", capture_count));
        check(capture_log[0] == snapshot(0, 18'h07FFF, 18'h07FFF), "first snapshot is not the reset snapshot");
        check(capture_log[1] == snapshot(0, 18'h20123, 18'h07FFF), "second snapshot is not the GROUP0 write");
        check((thresh0 == 16'h0123) & (widen0 == 2'd2) & (thresh1 == 16'h7FFF) & (widen1 == 2'd0) & ~enable, "clk-side settings wrong");

        // Register map and reset values
        write_word(ADDRESS_IRQ_EN, 32'h0);
        expect_word(ADDRESS_ID, 32'hFFFFFFFF, 32'hDEC00128);
        expect_word(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h0);
        expect_word(ADDRESS_STATUS, 32'hFFFFFFFF, 32'h0000_0204);
        expect_word(ADDRESS_IRQ_EN, 32'hFFFFFFFF, 32'h0);
        expect_word(ADDRESS_GROUP1, 32'hFFFFFFFF, 32'h0000_7FFF);
        expect_word(13'h018, 32'hFFFFFFFF, 32'h0);
        expect_word(13'h100, 32'hFFFFFFFF, 32'h0);
        expect_word(13'hFFC, 32'hFFFFFFFF, 32'h0);
        write_word(13'h018, 32'hFFFFFFFF);
        write_word(13'hFFC, 32'hFFFFFFFF);
        expect_word(13'h018, 32'hFFFFFFFF, 32'h0);
        write_word(ADDRESS_ID, 32'h12345678);
        expect_word(ADDRESS_ID, 32'hFFFFFFFF, 32'hDEC00128);
        write_word(ADDRESS_IRQ_EN, 32'hFFFFFFFF);
        expect_word(ADDRESS_IRQ_EN, 32'hFFFFFFFF, 32'h7);
        write_word(ADDRESS_IRQ_EN, 32'h0);
        write_word(ADDRESS_GROUP1, 32'hFFFFFFFF);
        expect_word(ADDRESS_GROUP1, 32'hFFFFFFFF, 32'h0003_FFFF);
        write_word(ADDRESS_STATUS, 32'h0000_0F03);
        expect_word(ADDRESS_STATUS, 32'h0000_0007, 32'h4);

        // ENABLE is held at 0 while SPEC_STALE is set
        write_word(ADDRESS_CTRL, 32'h1);
        expect_word(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h0);
        wait_config_idle();
        check(~enable, "clk-side enable set while SPEC_STALE");
        write_word(ADDRESS_STATUS, 32'h4);
        expect_word(ADDRESS_STATUS, 32'h0000_0007, 32'h0);
        write_word(ADDRESS_CTRL, 32'hFFFFFFFF);
        expect_word(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h1);
        wait_config_idle();
        check(enable, "clk-side enable not set");
        expect_word(ADDRESS_STATUS, 32'h0000_0F07, 32'h0000_0300);

        // ERROR responses change nothing
        mark = capture_count;
        write_word(ADDRESS_GROUP0, 32'h0000_1111, 1'b0);
        wait_config_idle();
        mark = capture_count;
        queue(1'b1, ADDRESS_GROUP0, 32'h0000_2222, 3'b000);
        queue(1'b1, ADDRESS_GROUP0, 32'h0000_3333, 3'b001);
        queue(1'b1, ADDRESS_GROUP0, 32'h0000_4444, 3'b011);
        queue(1'b1, ADDRESS_GROUP0 + 13'd2, 32'h0000_5555);
        queue(1'b0, ADDRESS_ID + 13'd1, 32'h0);
        queue(1'b0, ADDRESS_STATUS, 32'h0, 3'b001);
        queue(1'b1, 13'h1002, 32'h0000_0666);
        queue(1'b0, 13'h1000, 32'h0, 3'b100);
        queue(1'b1, ADDRESS_CTRL, 32'h0, 3'b000);
        run();
        for (int i = 0; i < 9; i++) begin
            check(result_error[i] & result_shape[i], $sformatf("illegal transfer %0d did not get the two-cycle ERROR", i));
        end
        expect_word(ADDRESS_GROUP0, 32'hFFFFFFFF, 32'h0000_1111);
        expect_word(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h1);
        wait_hclk(20);
        check(capture_count == mark, "an ERROR transfer started a configuration transfer");

        // Back-to-back configuration writes arrive whole and in order
        mark = capture_count;
        queue(1'b1, ADDRESS_GROUP0, 32'h0001_8000);
        queue(1'b1, ADDRESS_GROUP1, 32'h0003_0042);
        queue(1'b1, ADDRESS_CTRL, 32'h0);
        queue(1'b0, ADDRESS_GROUP1, 32'h0);
        run();
        check(result_waits[0] == 0, "first configuration write waited");
        check((result_waits[1] > 0) & (result_waits[2] > 0), "second and third configuration writes did not wait");
        check(result_waits[3] == 0, "read behind configuration writes waited");
        check(result_data[3] == 32'h0003_0042, "read after the writes did not see the last one");
        check(~result_error[0] & ~result_error[1] & ~result_error[2], "configuration write answered ERROR");
        wait_config_idle();
        check(capture_count == mark + 3, $sformatf("expected 3 snapshots, saw %0d", capture_count - mark));
        check(capture_log[mark] == snapshot(1, 18'h18000, 18'h3FFFF), "first back-to-back snapshot wrong");
        check(capture_log[mark + 1] == snapshot(1, 18'h18000, 18'h30042), "second back-to-back snapshot wrong");
        check(capture_log[mark + 2] == snapshot(0, 18'h18000, 18'h30042), "third back-to-back snapshot wrong");
        check(~enable & (thresh0 == 16'h8000) & (widen0 == 2'd1) & (thresh1 == 16'h0042) & (widen1 == 2'd3), "clk-side settings after back-to-back writes");

        // Spectrum window while disabled and drained
        mark = window_accesses;
        write_word(window_address_of(3, 5), 32'hFABC_D123);
        check(spectrum[3 * 128 + 5] == 24'hABC123, "window write did not reach the spectrum");
        write_word(window_address_of(7, 127), 32'h0801_0FFF);
        write_word(window_address_of(0, 0), 32'h1234_5678);
        expect_word(window_address_of(3, 5), 32'hFFFFFFFF, 32'h0ABC_0123);
        expect_word(window_address_of(7, 127), 32'hFFFFFFFF, 32'h0801_0FFF);
        expect_word(window_address_of(0, 0), 32'hFFFFFFFF, 32'h0234_0678);
        check(window_accesses == mark + 6, "window access count");

        // Spectrum window while not drained or enabled
        mark = window_accesses;
        @(posedge clk);
        drained = 1'b0;
        wait_hclk(4);
        write_word(window_address_of(3, 5), 32'h0000_0000, 1'b1);
        read_word(window_address_of(3, 5), value, 1'b1);
        @(posedge clk);
        drained = 1'b1;
        wait_hclk(4);
        write_word(ADDRESS_CTRL, 32'h1);
        write_word(window_address_of(3, 5), 32'h0000_0000, 1'b1);
        check(window_accesses == mark, "a refused window access reached the spectrum");
        check(spectrum[3 * 128 + 5] == 24'hABC123, "a refused window write changed the spectrum");

        // A window access right behind a disable is decided on the new enable
        queue(1'b1, ADDRESS_CTRL, 32'h0);
        queue(1'b1, window_address_of(3, 5), 32'h0555_0AAA);
        run();
        check(~result_error[0] & ~result_error[1], "window write after a disable answered ERROR");
        check(result_waits[1] > 0, "window write did not wait");
        check(spectrum[3 * 128 + 5] == 24'h555AAA, "window write after a disable did not land");

        // Events one cycle apart are not lost
        write_word(ADDRESS_STATUS, 32'h7);
        write_word(ADDRESS_IRQ_EN, 32'h3);
        expect_word(ADDRESS_STATUS, 32'h7, 32'h0);
        mark = tile_done_arrivals;
        arrivals = frame_error_arrivals;
        pulse_events(2'b01, 2'b11);
        pulse_events(2'b10, 2'b00);
        wait_hclk(30);
        check(tile_done_arrivals == mark + 2, $sformatf("tile_done: %0d arrivals for 2 pulses", tile_done_arrivals - mark));
        check(frame_error_arrivals == arrivals + 2, $sformatf("frame_error: %0d arrivals for 2 pulses", frame_error_arrivals - arrivals));
        expect_word(ADDRESS_STATUS, 32'h7, 32'h3);
        check(irq, "irq not raised");
        write_word(ADDRESS_STATUS, 32'h1);
        expect_word(ADDRESS_STATUS, 32'h7, 32'h2);
        write_word(ADDRESS_STATUS, 32'h2);
        expect_word(ADDRESS_STATUS, 32'h7, 32'h0);
        check(~irq, "irq not cleared");

        // An event in the same cycle as a write of 1 leaves the bit set
        fork
            pulse_events(2'b01, 2'b00);
            begin
                do begin
                    @(posedge hclk);
                    #1;
                end while (!dut.u_slave.u_tile_done_sync.sync_stage1_q);
                queue(1'b1, ADDRESS_STATUS, 32'h1);
                run();
            end
        join
        check(dut.u_slave.status_flags[0], "event in the W1C cycle was lost");
        write_word(ADDRESS_STATUS, 32'h1);
        expect_word(ADDRESS_STATUS, 32'h7, 32'h0);
        write_word(ADDRESS_IRQ_EN, 32'h0);

        // rst_n during a configuration transfer
        write_word(ADDRESS_CTRL, 32'h1);
        wait_config_idle();
        check(enable, "clk-side enable not set before rst_n");
        mark = capture_count;
        arrivals = tile_done_arrivals + frame_error_arrivals;
        fork
            write_word(ADDRESS_GROUP0, 32'h0000_0777);
            begin
                @(posedge dut.u_slave.config_request);
                #3;
                rst_n_pin = 1'b0;
            end
        join
        #0.5;
        check(~enable, "clk-side enable survived rst_n");
        wait_hclk(4);
        expect_word(ADDRESS_STATUS, 32'hFFFF_FFFF, 32'h0000_0E04);
        expect_word(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h0);
        queue(1'b1, ADDRESS_GROUP1, 32'h0002_0099);
        queue(1'b1, ADDRESS_CTRL, 32'h1);
        queue(1'b1, ADDRESS_GROUP0, 32'h0000_0888);
        queue(1'b0, window_address_of(1, 1), 32'h0);
        queue(1'b1, window_address_of(1, 1), 32'h0);
        run();
        check((result_waits[0] == 0) & (result_waits[1] == 0) & (result_waits[2] == 0), "configuration write waited during CORE_RESET");
        check(~result_error[0] & ~result_error[1] & ~result_error[2], "configuration write answered ERROR during CORE_RESET");
        check(result_error[3] & result_error[4] & (result_waits[3] == 1) & (result_waits[4] == 1), "window access during CORE_RESET did not answer ERROR at once");
        expect_word(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h0);
        expect_word(ADDRESS_GROUP0, 32'hFFFFFFFF, 32'h0000_0888);
        wait_hclk(10);
        @(posedge clk);
        rst_n_pin = 1'b1;
        wait_hclk(3);
        expect_word(ADDRESS_STATUS, 32'h0000_0400, 32'h0);
        wait_config_idle();
        check(capture_count == mark + 1, $sformatf("expected one resent snapshot after rst_n, saw %0d", capture_count - mark));
        check(capture_log[mark] == snapshot(0, 18'h00888, 18'h20099), "resent snapshot wrong");
        check(~enable & (thresh0 == 16'h0888) & (thresh1 == 16'h0099) & (widen1 == 2'd2), "clk-side settings after rst_n");
        check(tile_done_arrivals + frame_error_arrivals == arrivals, "false event after rst_n");
        expect_word(ADDRESS_STATUS, 32'h0000_0007, 32'h4);

        // rst_n during an event handshake
        arrivals = tile_done_arrivals;
        fork
            pulse_events(2'b01, 2'b00);
            begin
                @(posedge dut.u_core.event_request[0]);
                #1;
                rst_n_pin = 1'b0;
                #40;
                rst_n_pin = 1'b1;
            end
        join
        wait_hclk(30);
        check(tile_done_arrivals <= arrivals + 1, "event counted twice across rst_n");
        mark = tile_done_arrivals;
        wait_hclk(30);
        check(tile_done_arrivals == mark, "false event after rst_n");

        // Short rst_n while a snapshot with ENABLE set is in flight
        write_word(ADDRESS_STATUS, 32'h7);
        write_word(ADDRESS_CTRL, 32'h1);
        wait_config_idle();
        check(enable, "clk-side enable not set before the short rst_n");
        fork
            write_word(ADDRESS_GROUP1, 32'h0000_0123);
            begin
                @(posedge dut.u_slave.config_request);
                #1;
                rst_n_pin = 1'b0;
                #15;
                rst_n_pin = 1'b1;
            end
        join
        enable_seen = 1'b0;
        for (int i = 0; i < 60; i++) begin
            @(posedge clk);
            enable_seen = enable_seen | enable;
        end
        wait_config_idle();
        check(~enable_seen, "the datapath came back enabled after a short rst_n");
        expect_word(ADDRESS_STATUS, 32'h0000_0007, 32'h4);
        check({thresh1, widen1} == {16'h0123, 2'd0}, "settings not resent after a short rst_n");

        // rst_n during a window access
        write_word(window_address_of(2, 9), 32'h0111_0222);
        fork
            read_word(window_address_of(2, 9), value, 1'b1);
            begin
                @(posedge window_request);
                #1;
                rst_n_pin = 1'b0;
                #100;
                rst_n_pin = 1'b1;
            end
        join
        wait_config_idle();

        // Short rst_n while a window write is crossing
        mark = window_accesses;
        fork
            write_word(window_address_of(2, 9), 32'h0333_0444, 1'b1);
            begin
                @(posedge dut.u_slave.access_request);
                #1;
                rst_n_pin = 1'b0;
                #15;
                rst_n_pin = 1'b1;
            end
        join
        wait_config_idle();
        check(window_accesses == mark, "a window write from before a short rst_n was carried out");
        expect_word(window_address_of(2, 9), 32'hFFFFFFFF, 32'h0111_0222);

        // hresetn during a configuration transfer and an event handshake
        write_word(ADDRESS_STATUS, 32'h7);
        write_word(ADDRESS_CTRL, 32'h1);
        write_word(ADDRESS_IRQ_EN, 32'h7);
        wait_config_idle();
        check(enable, "clk-side enable not set before hresetn");
        fork
            write_word(ADDRESS_GROUP1, 32'h0000_0456);
            pulse_events(2'b01, 2'b00);
            begin
                @(posedge dut.u_slave.config_request);
                #1;
                hresetn = 1'b0;
                repeat (3) @(posedge clk);
                #0.5;
                check(~enable, "clk-side enable not cleared within three cycles of hresetn");
                pulse_events(2'b10, 2'b11);
                wait_hclk(2);
            end
        join
        mark = capture_count;
        arrivals = tile_done_arrivals + frame_error_arrivals;
        wait_hclk(1);
        check(~enable & ~irq, "enable or irq set during hresetn");
        hresetn = 1'b1;
        queue(1'b0, ADDRESS_GROUP1, 32'h0);
        queue(1'b0, ADDRESS_STATUS, 32'h0);
        queue(1'b0, ADDRESS_IRQ_EN, 32'h0);
        run();
        check((result_waits[0] == 0) & ~result_error[0] & (result_data[0] == 32'h0000_7FFF), "read in the first cycle after hresetn");
        check((result_data[1] & 32'h7) == 32'h4, "STATUS not at its reset value after hresetn");
        check(result_data[2] == 32'h0, "IRQ_EN not at its reset value after hresetn");
        wait_config_idle();
        check(capture_count == mark + 1, $sformatf("expected the reset snapshot after hresetn, saw %0d", capture_count - mark));
        check(capture_log[mark] == snapshot(0, 18'h07FFF, 18'h07FFF), "reset snapshot wrong after hresetn");
        check(tile_done_arrivals + frame_error_arrivals == arrivals, "event arrived after hresetn");
        expect_word(ADDRESS_STATUS, 32'h0000_0F07, 32'h0000_0204);

        // hresetn during a window access lets it finish in clk
        fork
            begin
                queue(1'b1, window_address_of(6, 77), 32'h0ABC_0DEF);
                run();
            end
            begin
                @(posedge window_request);
                #1;
                hresetn = 1'b0;
                wait_hclk(2);
                hresetn = 1'b1;
            end
        join
        wait_config_idle();
        check(spectrum[6 * 128 + 77] == 24'hABCDEF, "window write cut by hresetn did not finish");
        expect_word(window_address_of(6, 77), 32'hFFFFFFFF, 32'h0ABC_0DEF);

        // hresetn struck across a configuration transfer, then rst_n across a refused window access
        for (int step = 0; step < 100; step++) begin
            strike_config(0.5 * step, 40.0);
            strike_config(0.5 * step, 1000.0);
        end
        check(strikes_old > 0 && strikes_new > 0, $sformatf("hresetn strikes left %0d tiles on the old settings and %0d on the new", strikes_old, strikes_new));
        $display("hresetn strikes: %0d kept the old settings, %0d took the new", strikes_old, strikes_new);
        for (int step = 0; step < 100; step++) begin
            strike_window(0.5 * step, step % 2, 60.0);
            strike_window(0.5 * step, (step + 1) % 2, 300.0);
        end
        $display("rst_n strikes: %0d refused window accesses", 2 * 100);

        wait_hclk(10);
        if (errors == 0) begin
            $display("PASS ahb_tb");
        end else begin
            $display("FAIL ahb_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL ahb_tb: timeout");
        $finish;
    end

endmodule
