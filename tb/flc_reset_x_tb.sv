// ------------------------------------------------------------------
// flc_reset_x_tb.sv   Four-state check of outputs after reset
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module flc_reset_x_tb;

    localparam int RESET_CFG_CYCLES = 4;
    localparam int QUIET_CFG_CYCLES = 30;
    localparam int ACK_LIMIT        = 40;
    localparam int TIME_LIMIT_NS    = 5000;

    // ===============================================================
    // Pins
    // ===============================================================

    logic         pclk = 1'b0;
    logic         pclk_rst_n;
    logic         cfg_clk = 1'b0;
    logic         cfg_rst_n;
    logic         scan_clk;
    logic         scan_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    logic [255:0] a_rx_data;
    logic         a_rx_valid;
    logic         a_rx_start;
    logic [255:0] a_tx_data;
    logic         a_tx_valid;
    logic         a_tx_start;
    logic         a_tx_ready;

    logic [255:0] b_rx_data;
    logic         b_rx_valid;
    logic         b_rx_start;
    logic [255:0] b_tx_data;
    logic         b_tx_valid;
    logic         b_tx_start;
    logic         b_tx_ready;

    logic         reg_req;
    logic         reg_write;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         reg_error;

    vervet_flc dut (.*);

    always #0.5 pclk = ~pclk;

    // cfg_clk is started off the pclk grid, as an unrelated clock would be
    initial begin
        #1.3;
        forever #5 cfg_clk = ~cfg_clk;
    end

    // ===============================================================
    // Output checks
    // ===============================================================

    localparam int OUTPUTS = 9;

    string phase = "";
    int    errors = 0;
    int    samples = 0;
    int    outputs_unknown = 0;
    int    x_count [OUTPUTS];

    initial begin
        for (int i = 0; i < OUTPUTS; i++) begin
            x_count[i] = 0;
        end
    end

    // Only the first unknown sample of each output is printed
    task automatic unknown(input int index, input string name);
        if (x_count[index] == 0) begin
            outputs_unknown = outputs_unknown + 1;
            $display("reset_x: %s unknown at %0.3f ns (%s)", name, $realtime, phase);
        end
        x_count[index] = x_count[index] + 1;
        errors = errors + 1;
    endtask

    // Data buses are judged only while their qualifier is high
    always @(negedge pclk) begin
        if (phase != "") begin
            samples = samples + 1;
            if ($isunknown(a_tx_valid)) unknown(0, "a_tx_valid");
            if ($isunknown(a_tx_start)) unknown(1, "a_tx_start");
            if ($isunknown(b_tx_valid)) unknown(2, "b_tx_valid");
            if ($isunknown(b_tx_start)) unknown(3, "b_tx_start");
            if (a_tx_valid === 1'b1 && $isunknown(a_tx_data)) unknown(4, "a_tx_data with a_tx_valid");
            if (b_tx_valid === 1'b1 && $isunknown(b_tx_data)) unknown(5, "b_tx_data with b_tx_valid");
        end
    end

    always @(negedge cfg_clk) begin
        if (phase != "") begin
            if ($isunknown(reg_ack))   unknown(6, "reg_ack");
            if ($isunknown(reg_error)) unknown(7, "reg_error");
            if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown(8, "reg_rdata with reg_ack");
        end
    end

    // ===============================================================
    // Internal state
    // ===============================================================

    int    state_count = 0;
    string moment = "";

    task automatic state(input string name, input logic parity);
        state_count = state_count + 1;
        if (parity === 1'bx) begin
            $display("reset_x: dut.%s unknown at %0.3f ns (%s)", name, $realtime, moment);
            errors = errors + 1;
        end
    endtask

    `define STATE(path) state(`"path`", ^dut.path)

    task automatic check_state(input string when);
        state_count = 0;
        moment      = when;

        // Resets and gate enables
        `STATE(rst);
        `STATE(cfg_rst);
        `STATE(gate_ab_enable);
        `STATE(gate_ba_enable);
        `STATE(gate_retry_a_enable);
        `STATE(gate_retry_b_enable);

        // Link controllers
        `STATE(u_link_a.timer);
        `STATE(u_link_a.next_seq);
        `STATE(u_link_a.ack_pointer);
        `STATE(u_link_a.replay_request);
        `STATE(u_link_a.replay_seq);
        `STATE(u_link_a.expected_seq);
        `STATE(u_link_a.rx_waiting);
        `STATE(u_link_a.nak_pending);
        `STATE(u_link_a.last_ack_sent);
        `STATE(u_link_a.ack_repeat);
        `STATE(u_link_a.event_nak_sent);
        `STATE(u_link_a.event_replay);
        `STATE(u_link_a.event_timeout);
        `STATE(u_link_b.timer);
        `STATE(u_link_b.next_seq);
        `STATE(u_link_b.ack_pointer);
        `STATE(u_link_b.replay_request);
        `STATE(u_link_b.replay_seq);
        `STATE(u_link_b.expected_seq);
        `STATE(u_link_b.rx_waiting);
        `STATE(u_link_b.nak_pending);
        `STATE(u_link_b.last_ack_sent);
        `STATE(u_link_b.ack_repeat);
        `STATE(u_link_b.event_nak_sent);
        `STATE(u_link_b.event_replay);
        `STATE(u_link_b.event_timeout);

        // Port A ingress
        `STATE(u_rx_a.valid_q);
        `STATE(u_rx_a.front_active);
        `STATE(u_rx_a.front_beat);
        `STATE(u_rx_a.front_onehot);
        `STATE(u_rx_a.alloc_slot);
        `STATE(u_rx_a.release_slot);
        `STATE(u_rx_a.occupied);
        `STATE(u_rx_a.syndrome_valid);
        `STATE(u_rx_a.front_half0_done);
        `STATE(u_rx_a.front_checked);
        `STATE(u_rx_a.front_forward);
        `STATE(u_rx_a.back_valid);
        `STATE(u_rx_a.drop_pending);
        `STATE(u_rx_a.abandon_count);
        `STATE(u_rx_a.header_valid);
        `STATE(u_rx_a.accept);
        `STATE(u_rx_a.reject);
        `STATE(u_rx_a.duplicate);
        `STATE(u_rx_a.event_crc_error);
        `STATE(u_rx_a.event_corrected);
        `STATE(u_rx_a.event_overflow);
        `STATE(u_rx_a.event_seq_error);
        `STATE(u_rx_a.slot_go);
        `STATE(u_rx_a.slot_skip);
        `STATE(u_rx_a.slot_received);
        `STATE(u_rx_a.slot_drop_even);
        `STATE(u_rx_a.slot_odd_empty);
        `STATE(u_rx_a.slot_apply);
        `STATE(u_rx_a.busy);
        `STATE(u_rx_a.ingress_busy);
        `STATE(u_rx_a.u_fec_dec.locate_valid);
        `STATE(u_rx_a.u_fec_dec.valid_2);
        `STATE(u_rx_a.u_fec_dec.valid_3);
        `STATE(u_rx_a.u_fec_dec.verdict_valid);

        // Port B ingress
        `STATE(u_rx_b.valid_q);
        `STATE(u_rx_b.start_q);
        `STATE(u_rx_b.receiving);
        `STATE(u_rx_b.beat_count);
        `STATE(u_rx_b.beat_mark);
        `STATE(u_rx_b.slot);
        `STATE(u_rx_b.has_slot);
        `STATE(u_rx_b.arrived_nop);
        `STATE(u_rx_b.done);
        `STATE(u_rx_b.raw_header_valid);
        `STATE(u_rx_b.raw_accept);
        `STATE(u_rx_b.raw_duplicate);
        `STATE(u_rx_b.raw_overflow);
        `STATE(u_rx_b.raw_seq_error);
        `STATE(u_rx_b.raw_reserved);
        `STATE(u_rx_b.held);
        `STATE(u_rx_b.step_ten);
        `STATE(u_rx_b.step_eleven);
        `STATE(u_rx_b.queue_head);
        `STATE(u_rx_b.queue_tail);
        `STATE(u_rx_b.queue_count);
        `STATE(u_rx_b.tail_pending);
        `STATE(u_rx_b.slot_used);
        `STATE(u_rx_b.cut_count);
        `STATE(u_rx_b.busy);
        `STATE(u_rx_b.ingress_busy);
        `STATE(u_rx_b.u_fec_dec.locate_valid);
        `STATE(u_rx_b.u_fec_dec.valid_2);
        `STATE(u_rx_b.u_fec_dec.valid_3);
        `STATE(u_rx_b.u_fec_dec.verdict_valid);

        // Port B egress
        `STATE(u_tx_b.fifo_write);
        `STATE(u_tx_b.fifo_read);
        `STATE(u_tx_b.fifo_count);
        `STATE(u_tx_b.out_valid);
        `STATE(u_tx_b.out_start);
        `STATE(u_tx_b.sent);
        `STATE(u_tx_b.seq_active);
        `STATE(u_tx_b.seq_beat);
        `STATE(u_tx_b.seq_kind);
        `STATE(u_tx_b.head_slot);
        `STATE(u_tx_b.outstanding);
        `STATE(u_tx_b.new_credit_q);
        `STATE(u_tx_b.new_flit);
        `STATE(u_tx_b.replay_flit);
        `STATE(u_tx_b.even_drop);
        `STATE(u_tx_b.even_apply);
        `STATE(u_tx_b.odd_empty);
        `STATE(u_tx_b.odd_apply);
        `STATE(u_tx_b.steer_valid);
        `STATE(u_tx_b.read_back);
        `STATE(u_tx_b.beat_valid);
        `STATE(u_tx_b.retry_enable);
        `STATE(u_tx_b.busy);

        // Port A egress
        `STATE(u_tx_a.issue_active);
        `STATE(u_tx_a.issue_beat);
        `STATE(u_tx_a.issue_staged);
        `STATE(u_tx_a.issue_replay);
        `STATE(u_tx_a.issue_slot);
        `STATE(u_tx_a.issue_seq);
        `STATE(u_tx_a.issue_first);
        `STATE(u_tx_a.speculative);
        `STATE(u_tx_a.split_second);
        `STATE(u_tx_a.select_fix);
        `STATE(u_tx_a.select_first);
        `STATE(u_tx_a.select_second);
        `STATE(u_tx_a.rd_valid);
        `STATE(u_tx_a.rd_beat);
        `STATE(u_tx_a.rd_staged);
        `STATE(u_tx_a.rd_replay);
        `STATE(u_tx_a.e1_valid);
        `STATE(u_tx_a.e1_beat);
        `STATE(u_tx_a.e1_onehot);
        `STATE(u_tx_a.e1_staged);
        `STATE(u_tx_a.e1_replay);
        `STATE(u_tx_a.fifo_write_pointer);
        `STATE(u_tx_a.fifo_read_pointer);
        `STATE(u_tx_a.fifo_count);
        `STATE(u_tx_a.o_valid);
        `STATE(u_tx_a.retry_clock_enable);
        `STATE(u_tx_a.retry_enable);
        `STATE(u_tx_a.busy);

        // Register file and crossing
        `STATE(u_regs.request_level);
        `STATE(u_regs.ack_synced);
        `STATE(u_regs.pclk_reset_seen);
        `STATE(u_regs.u_pclk_reset_sync.release_stage1);
        `STATE(u_regs.u_ack_sync.sync_stage1);
        `STATE(u_regs.u_request_sync.sync_stage1);
        `STATE(u_regs.request_synced);
        `STATE(u_regs.access_pending);
        `STATE(u_regs.ack_level);
        `STATE(u_regs.scratch);
        `STATE(u_regs.a_replay_timeout);
        `STATE(u_regs.b_replay_timeout);
        `STATE(u_regs.g_counter[0].g_count.count);
        `STATE(u_regs.g_counter[1].g_count.count);
        `STATE(u_regs.g_counter[2].g_count.count);
        `STATE(u_regs.g_counter[3].g_count.count);
        `STATE(u_regs.g_counter[4].g_count.count);
        `STATE(u_regs.g_counter[5].g_count.count);
        `STATE(u_regs.g_counter[6].g_count.count);
        `STATE(u_regs.g_counter[8].g_count.count);
        `STATE(u_regs.g_counter[9].g_count.count);
        `STATE(u_regs.g_counter[10].g_count.count);
        `STATE(u_regs.g_counter[11].g_count.count);
        `STATE(u_regs.g_counter[12].g_count.count);
        `STATE(u_regs.g_counter[13].g_count.count);
        `STATE(u_regs.g_counter[14].g_count.count);
        `STATE(u_regs.g_counter[15].g_count.count);
    endtask

    // ===============================================================
    // Sequence
    // ===============================================================

    initial begin
        #(TIME_LIMIT_NS);
        $display("FAIL reset_x: no verdict within %0d ns", TIME_LIMIT_NS);
        $fatal(1);
    end

    int ack_wait;

    initial begin
        // Both links quiet. rx_start and rx_data mean nothing without
        // rx_valid, and the register fields nothing without reg_req, so
        // they are left unknown as a PHY or requester may leave them.
        pclk_rst_n = 1'b0;
        cfg_rst_n  = 1'b0;
        scan_clk   = 1'b0;
        scan_mode  = 1'b0;
        scan_en    = 1'b0;
        scan_in    = 'x;
        a_rx_valid = 1'b0;
        a_rx_start = 1'bx;
        a_rx_data  = 'x;
        a_tx_ready = 1'b1;
        b_rx_valid = 1'b0;
        b_rx_start = 1'bx;
        b_rx_data  = 'x;
        b_tx_ready = 1'b1;
        reg_req    = 1'b0;
        reg_write  = 1'bx;
        reg_addr   = 'x;
        reg_wdata  = 'x;

        // Reset
        repeat (2) @(posedge cfg_clk);
        phase = "in reset";
        repeat (RESET_CFG_CYCLES - 2) @(posedge cfg_clk);

        // Release away from either clock's edge
        #2.3;
        pclk_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        phase      = "after reset";

        wait (dut.rst === 1'b0 && dut.cfg_rst === 1'b0);
        @(posedge pclk);
        @(negedge pclk);
        check_state("first cycle after reset");

        // Quiet links
        repeat (QUIET_CFG_CYCLES) @(posedge cfg_clk);
        @(negedge pclk);
        check_state("links quiet after reset");

        // One read of ID, so that reg_rdata is judged with reg_ack
        @(posedge cfg_clk);
        #1;
        reg_req   = 1'b1;
        reg_write = 1'b0;
        reg_addr  = 16'h0000;
        reg_wdata = 32'h0;
        ack_wait  = 0;
        do begin
            @(posedge cfg_clk);
            #1;
            ack_wait = ack_wait + 1;
        end while (reg_ack !== 1'b1 && ack_wait < ACK_LIMIT);
        if (reg_ack !== 1'b1) begin
            $display("reset_x: no reg_ack within %0d cfg_clk cycles", ACK_LIMIT);
            errors = errors + 1;
        end else begin
            $display("reset_x: ID read 0x%08h, reg_error %b", reg_rdata, reg_error);
        end
        reg_req   = 1'b0;
        reg_write = 1'bx;
        reg_addr  = 'x;
        reg_wdata = 'x;
        repeat (10) @(posedge cfg_clk);

        // Verdict
        phase = "";
        if (errors == 0) begin
            $display("PASS reset_x: 6 control outputs known over %0d pclk cycles, %0d state registers known after reset",
                     samples, state_count);
            $finish;
        end else begin
            $display("FAIL reset_x: %0d unknown samples or registers, %0d outputs affected", errors, outputs_unknown);
            $fatal(1);
        end
    end

endmodule
