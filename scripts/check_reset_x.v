`timescale 1ns/1ps

// thp_partition alone, fed by a distributor that keeps to the credits
module check_reset_x_partition;

    reg core_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg [2:0] part_index;
    reg dist_valid = 1'b0;
    reg [2:0] dist_kind;
    reg [1:0] dist_slot;
    reg dist_parity;
    reg [203:0] dist_data;
    reg coll_ready = 1'b0;
    reg coll_ack = 1'b0;
    reg coll_nack = 1'b0;
    reg bist_active = 1'b0;

    wire dist_credit;
    wire dist_host_credit;
    wire coll_valid;
    wire coll_resp;
    wire coll_parity;
    wire [235:0] coll_data;
    wire [5:0] scan_out;

    // bist fields and scan inputs are left unknown, as an idle broadcast and an unused chain may be
    thp_partition dut (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .part_index       (part_index),
        .dist_valid       (dist_valid),
        .dist_kind        (dist_kind),
        .dist_slot        (dist_slot),
        .dist_parity      (dist_parity),
        .dist_data        (dist_data),
        .dist_credit      (dist_credit),
        .dist_host_credit (dist_host_credit),
        .coll_valid       (coll_valid),
        .coll_resp        (coll_resp),
        .coll_parity      (coll_parity),
        .coll_data        (coll_data),
        .coll_ready       (coll_ready),
        .coll_ack         (coll_ack),
        .coll_nack        (coll_nack),
        .bist_active      (bist_active),
        .bist_op          (2'bxx),
        .bist_addr        (8'bxxxxxxxx),
        .bist_background  (1'bx),
        .bist_invert      (1'bx),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (6'bxxxxxx),
        .scan_out         (scan_out)
    );

    always #0.5 core_clk = ~core_clk;

    integer seed = 1;
    integer cycle = 0;
    reg checking = 1'b0;
    integer samples [0:3];
    integer unknown [0:3];
    real first [0:3];
    reg [8*16:1] names [0:3];
    integer i;

    initial begin
        names[0] = "dist_credit";
        names[1] = "dist_host_credit";
        names[2] = "coll_valid";
        names[3] = "coll_resp";
        for (i = 0; i < 4; i = i + 1) begin
            samples[i] = 0;
            unknown[i] = 0;
        end
    end

    task sample(input integer index, input value);
        begin
            samples[index] = samples[index] + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                if (unknown[index] == 0)
                    first[index] = $realtime;
                unknown[index] = unknown[index] + 1;
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            sample(0, dist_credit);
            sample(1, dist_host_credit);
            sample(2, coll_valid);
            sample(3, coll_resp);
        end
    end

    // traffic counts
    integer sent = 0;
    integer tones_out = 0;
    integer responses_out = 0;

    always @(posedge core_clk) begin
        if (dist_valid === 1'b1)
            sent <= sent + 1;
        if (coll_valid === 1'b1 && coll_resp === 1'b0 && coll_ready)
            tones_out <= tones_out + 1;
        if (coll_valid === 1'b1 && coll_resp === 1'b1)
            responses_out <= responses_out + 1;
    end

    // distributor model
    // a credit comes back three cycles after its pulse, as through the top's credit loop
    reg start_credit = 1'b1;
    reg host_credit = 1'b1;
    integer start_back = -1;
    integer host_back = -1;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (!core_rst_n) begin
            start_credit <= 1'b1;
            host_credit <= 1'b1;
            start_back <= -1;
            host_back <= -1;
        end else begin
            if (dist_credit === 1'b1)
                start_back <= cycle + 3;
            if (dist_host_credit === 1'b1)
                host_back <= cycle + 3;
            if (cycle == start_back)
                start_credit <= 1'b1;
            if (cycle == host_back)
                host_credit <= 1'b1;
            if (dist_valid && dist_kind <= 3'd2)
                start_credit <= 1'b0;
            if (dist_valid && dist_kind >= 3'd4 && dist_kind <= 3'd6)
                host_credit <= 1'b0;
        end
    end

    reg [31:0] draw;

    always @(negedge core_clk) begin
        draw = $random(seed);
        coll_ready <= draw[0] | draw[1];
        dist_valid <= 1'b0;
        dist_kind <= 3'bxxx;
        dist_slot <= 2'bxx;
        dist_parity <= 1'bx;
        dist_data <= {204{1'bx}};
        if (core_rst_n) begin
            if (draw[7:4] == 4'd0) begin
                dist_valid <= 1'b1;
                dist_kind <= draw[8] ? 3'd3 : 3'd7;
                dist_parity <= draw[9];
                dist_data <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            end else if (start_credit && draw[11:10] != 2'd0) begin
                dist_valid <= 1'b1;
                dist_kind <= draw[13:12] == 2'd3 ? 3'd0 : {1'b0, draw[13:12]};
                dist_slot <= draw[15:14];
                dist_parity <= draw[16];
                dist_data <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
                dist_data[203:201] <= part_index;
            end else if (host_credit && draw[19:17] == 3'd0) begin
                dist_valid <= 1'b1;
                dist_kind <= draw[21:20] == 2'd3 ? 3'd6 : 3'd4 + draw[21:20];
                dist_data <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            end
        end
    end

    task hold_reset(input integer cycles);
        begin
            @(negedge core_clk);
            core_rst_n = 1'b0;
            repeat (cycles) @(posedge core_clk);
            #0.2;
            core_rst_n = 1'b1;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        part_index = $random(seed);

        // power-up with every register unknown, then the core reset at its minimum length
        core_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
        checking = 1'b1;
        repeat (3000) @(posedge core_clk);

        // a second reset in mid-traffic
        hold_reset(8);
        repeat (1500) @(posedge core_clk);

        $display("traffic: %0d transfers in, %0d tones and %0d responses out", sent, tones_out, responses_out);
        for (i = 0; i < 4; i = i + 1)
            if (unknown[i])
                $display("FAIL thp_partition/%0s: %0d of %0d samples unknown, first at %0.1f ns", names[i], unknown[i], samples[i], first[i]);
            else
                $display("PASS thp_partition/%0s: %0d of %0d samples unknown", names[i], unknown[i], samples[i]);
        $finish;
    end

endmodule

// palawan_thp with random traffic on every port
module check_reset_x_top;

    reg core_clk = 1'b0;
    reg apb_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg apb_rst_n = 1'b0;
    reg tone_in_valid = 1'b0;
    reg [203:0] tone_in_data;
    reg tone_out_ready = 1'b0;
    reg peak_valid = 1'b0;
    reg [31:0] peak_data;
    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite;
    reg [11:0] apb_paddr;
    reg [31:0] apb_pwdata;

    wire tone_in_ready;
    wire tone_out_valid;
    wire [235:0] tone_out_data;
    wire tone_out_parity;
    wire peak_ready;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire [51:0] scan_out;

    palawan_thp dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .tone_in_valid   (tone_in_valid),
        .tone_in_ready   (tone_in_ready),
        .tone_in_data    (tone_in_data),
        .tone_out_valid  (tone_out_valid),
        .tone_out_ready  (tone_out_ready),
        .tone_out_data   (tone_out_data),
        .tone_out_parity (tone_out_parity),
        .peak_valid      (peak_valid),
        .peak_ready      (peak_ready),
        .peak_data       (peak_data),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         ({52{1'bx}}),
        .scan_out        (scan_out)
    );

    integer seed = 1;
    real apb_phase;

    always #0.5 core_clk = ~core_clk;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        apb_phase = ($random(seed) & 1023) / 102.4;
        #(apb_phase);
        forever #5.001 apb_clk = ~apb_clk;
    end

    reg core_checking = 1'b0;
    reg apb_checking = 1'b0;
    integer samples [0:4];
    integer unknown [0:4];
    real first [0:4];
    reg [8*16:1] names [0:4];
    integer i;

    initial begin
        names[0] = "tone_in_ready";
        names[1] = "tone_out_valid";
        names[2] = "peak_ready";
        names[3] = "apb_pready";
        names[4] = "apb_pslverr";
        for (i = 0; i < 5; i = i + 1) begin
            samples[i] = 0;
            unknown[i] = 0;
        end
    end

    task sample(input integer index, input value);
        begin
            samples[index] = samples[index] + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                if (unknown[index] == 0)
                    first[index] = $realtime;
                unknown[index] = unknown[index] + 1;
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (core_checking) begin
            sample(0, tone_in_ready);
            sample(1, tone_out_valid);
            sample(2, peak_ready);
        end
    end

    always @(negedge apb_clk) begin
        if (apb_checking) begin
            sample(3, apb_pready);
            sample(4, apb_pslverr);
        end
    end

    // traffic counts
    integer tones_in = 0;
    integer tones_out = 0;
    integer reports = 0;
    integer transfers = 0;

    always @(posedge core_clk) begin
        if (tone_in_valid && tone_in_ready === 1'b1)
            tones_in <= tones_in + 1;
        if (tone_out_valid === 1'b1 && tone_out_ready)
            tones_out <= tones_out + 1;
        if (peak_valid && peak_ready === 1'b1)
            reports <= reports + 1;
    end

    always @(posedge apb_clk) begin
        if (apb_psel && apb_penable && apb_pready === 1'b1)
            transfers <= transfers + 1;
    end

    // tones in interleaved order, peak reports and output stalls
    reg [31:0] draw;
    reg [11:0] tone = 12'd0;
    reg [15:0] tone_step;

    always @(negedge core_clk) begin
        draw = $random(seed);
        tone_out_ready <= draw[1:0] != 2'd0;
        if (tone_in_valid && tone_in_ready) begin
            tone_in_valid <= 1'b0;
            tone_in_data <= {204{1'bx}};
        end
        if (!tone_in_valid || tone_in_ready) begin
            if (draw[3:2] != 2'd0) begin
                tone_in_valid <= 1'b1;
                tone_in_data <= {tone, $random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
                tone_step = {tone[8:0], tone[11:9]} + 1;
                tone <= {tone_step[2:0], tone_step[11:3]};
            end
        end
        if (peak_valid && peak_ready) begin
            peak_valid <= 1'b0;
            peak_data <= 32'bx;
        end
        if ((!peak_valid || peak_ready) && draw[7:4] == 4'd0) begin
            peak_valid <= 1'b1;
            peak_data <= $random(seed);
        end
    end

    // apb master: enable, table entries, commands and reads, now and then a refused access
    reg [31:0] apb_draw;

    task apb_transfer;
        begin
            apb_draw = $random(seed);
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_draw[0];
            apb_pwdata <= $random(seed);
            case (apb_draw[3:1])
                3'd0: begin
                    apb_paddr <= 12'h000;
                    apb_pwdata <= {31'd0, apb_draw[4] | apb_draw[5]};
                end
                3'd1: apb_paddr <= 12'h004;
                3'd2: begin
                    apb_paddr <= 12'h008;
                    apb_pwdata <= {8'd0, apb_draw[23:16], 5'd0, apb_draw[10:8], 1'b0, apb_draw[6:4], 1'b0, 3'd1 + apb_draw[29:28]};
                end
                3'd3: apb_paddr <= {8'h01, apb_draw[9:8], 2'd0};
                3'd4: apb_paddr <= {8'h02, apb_draw[9:8], 2'd0};
                3'd5: apb_paddr <= {8'h03, 1'b0, apb_draw[8], 2'd0};
                3'd6: begin
                    apb_paddr <= {5'b00010, apb_draw[12:8], 2'd0};
                    apb_pwdata <= {apb_draw[31], 19'd0, apb_draw[12:10], apb_draw[24:16]};
                end
                3'd7: apb_paddr <= {apb_draw[17:8], 2'd0};
            endcase
            @(negedge apb_clk);
            apb_penable <= 1'b1;
            @(negedge apb_clk);
            while (apb_pready !== 1'b1 && apb_rst_n)
                @(negedge apb_clk);
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_pwrite <= 1'bx;
            apb_paddr <= 12'bx;
            apb_pwdata <= 32'bx;
        end
    endtask

    initial begin
        @(posedge apb_rst_n);
        forever begin
            @(negedge apb_clk);
            if (apb_rst_n && ($random(seed) & 3) == 0)
                apb_transfer;
        end
    end

    task hold_core_reset;
        begin
            @(negedge core_clk);
            core_rst_n = 1'b0;
            repeat (8) @(posedge core_clk);
            #0.2;
            core_rst_n = 1'b1;
        end
    endtask

    task hold_apb_reset;
        begin
            @(negedge apb_clk);
            apb_rst_n = 1'b0;
            repeat (4) @(posedge apb_clk);
            #2;
            apb_rst_n = 1'b1;
        end
    endtask

    initial begin
        apb_pwrite = 1'bx;
        apb_paddr = 12'bx;
        apb_pwdata = 32'bx;
        tone_in_data = {204{1'bx}};
        peak_data = 32'bx;

        // power-up with every register unknown, then both resets at their minimum lengths
        fork
            begin
                repeat (8) @(posedge core_clk);
                #0.2;
                core_rst_n = 1'b1;
                core_checking = 1'b1;
            end
            begin
                repeat (4) @(posedge apb_clk);
                #2;
                apb_rst_n = 1'b1;
                apb_checking = 1'b1;
            end
        join
        repeat (4000) @(posedge core_clk);

        // each reset alone in mid-traffic, then both together
        hold_core_reset;
        repeat (1500) @(posedge core_clk);
        hold_apb_reset;
        repeat (1500) @(posedge core_clk);
        fork
            hold_core_reset;
            hold_apb_reset;
        join
        repeat (1500) @(posedge core_clk);

        $display("traffic: %0d tones in, %0d tones out, %0d peak reports, %0d apb transfers", tones_in, tones_out, reports, transfers);
        for (i = 0; i < 5; i = i + 1)
            if (unknown[i])
                $display("FAIL palawan_thp/%0s: %0d of %0d samples unknown, first at %0.1f ns", names[i], unknown[i], samples[i], first[i]);
            else
                $display("PASS palawan_thp/%0s: %0d of %0d samples unknown", names[i], unknown[i], samples[i]);
        $finish;
    end

endmodule
