// ------------------------------------------------------------------
// flc_rx_lo.sv   Port A ingress, half checks and release
// ------------------------------------------------------------------

module flc_rx_lo (
    input  logic         clk,
    input  logic         clk_free,
    input  logic         rst,

    input  logic [255:0] rx_data,
    input  logic         rx_valid,
    input  logic         rx_start,

    output logic         stage_write_enable,
    output logic [5:0]   stage_write_row,
    output logic [255:0] stage_write_data,

    output logic         header_valid,
    output logic         header_nak,
    output logic [5:0]   header_ack,
    output logic         accept,
    output logic         reject,
    output logic         duplicate,
    input  logic [5:0]   expected_seq,

    output logic         head_send,
    output logic         head_wait,
    output logic         odd_released,
    output logic [2:0]   head_slot,
    input  logic         slot_taken,
    input  logic         slot_release,
    input  logic [2:0]   release_slot,
    output logic         ingress_busy,

    input  logic [2:0]   entry_slot,
    output logic         entry_drop_even,
    output logic         entry_odd_empty,
    output logic [2:0]   entry_apply,
    output logic [23:0]  entry_byte,
    output logic [23:0]  entry_value,

    output logic         odd_verdict_valid,
    output logic [2:0]   odd_verdict_slot,
    output logic         odd_verdict_empty,
    output logic [2:0]   odd_verdict_apply,

    output logic         busy,
    output logic         event_crc_error,
    output logic         event_corrected,
    output logic         event_overflow,
    output logic         event_seq_error
);

    import flc_pkg::*;

    localparam crc48_matrix_t     CRC_BEAT  = crc48_matrix(BEAT_BYTES);
    localparam fec_group_matrix_t FEC_GROUP = fec_group_matrix();

    // Header classes: {payload, nop, expected, duplicate}; a payload flit
    // that is neither expected nor a duplicate is a sequence error. The
    // stored class drops the NOP bit.
    function automatic logic [3:0] classify(input logic [1:0] flit_type, input logic [5:0] seq, input logic [5:0] expected);
        logic [5:0] distance;
        distance = expected - seq;
        return {flit_type == FLIT_PAYLOAD,
                flit_type == FLIT_NOP,
                distance == 6'd0,
                (distance != 6'd0) && (distance <= 6'd32)};
    endfunction

    // ===============================================================
    // Input register
    // ===============================================================

    logic         valid_q;
    logic         start_q;
    logic [255:0] data_q;

    always_ff @(posedge clk_free) begin
        if (rst) begin
            valid_q <= 1'b0;
            start_q <= 1'b0;
        end else begin
            valid_q <= rx_valid;
            start_q <= rx_start;
        end
    end

    always_ff @(posedge clk) begin
        data_q <= rx_data;
    end

    // ===============================================================
    // Beat framing and slot allocation
    // ===============================================================

    logic       front_active;
    logic [2:0] front_beat;
    logic [7:0] front_onehot;
    logic [2:0] front_slot;
    logic       front_has_slot;
    logic       front_nop;
    logic [2:0] alloc_slot;
    logic       staging_full;
    logic [7:0] occupied;
    logic [7:0] slot_free;

    logic       beat_valid;
    logic       beat_first;
    logic [2:0] beat_index;
    logic [7:0] beat_onehot;
    logic       beat_half0_end;
    logic       beat_last;
    logic       abandon;
    logic       first_nop;
    logic       allocate;
    logic [2:0] beat_slot;
    logic       beat_has_slot;

    assign beat_first     = valid_q && start_q;
    assign beat_valid     = beat_first || (valid_q && front_active);
    assign beat_index     = start_q ? 3'd0 : front_beat;
    assign beat_onehot    = start_q ? 8'h01 : front_onehot;
    assign beat_half0_end = beat_valid && beat_onehot[3];
    assign beat_last      = beat_valid && beat_onehot[7];
    assign abandon        = beat_first && front_active;
    assign first_nop      = (data_q[1:0] == FLIT_NOP);
    assign allocate       = beat_first && !staging_full && !first_nop;
    assign beat_slot      = beat_first ? alloc_slot : front_slot;
    assign beat_has_slot  = beat_first ? allocate : front_has_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            front_active <= 1'b0;
            front_beat   <= 3'd0;
            front_onehot <= 8'h01;
        end else if (beat_valid) begin
            front_active <= !beat_onehot[7];
            front_beat   <= beat_index + 3'd1;
            front_onehot <= {beat_onehot[6:0], beat_onehot[7]};
        end
    end

    // A flit whose raw header says NOP is never forwarded, so it takes
    // no staging slot and does not hold back the egress's NOP acks.
    always_ff @(posedge clk) begin
        if (beat_first) begin
            front_slot     <= alloc_slot;
            front_has_slot <= allocate;
            front_nop      <= first_nop;
        end
    end

    // Free map. A discarded flit frees its slot without waiting for the
    // egress, and the next free slot is held in a register so that the
    // staging write address comes from a flop.
    logic [7:0] occupied_next;
    logic [2:0] alloc_slot_next;

    assign occupied_next = (occupied & ~slot_free) | (allocate ? (8'h01 << alloc_slot) : 8'h00);

    always_comb begin
        alloc_slot_next = 3'd0;
        for (int s = 7; s >= 0; s--) begin
            if (!occupied_next[s]) begin
                alloc_slot_next = 3'(s);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            occupied     <= 8'h00;
            alloc_slot   <= 3'd0;
            staging_full <= 1'b0;
        end else begin
            occupied     <= occupied_next;
            alloc_slot   <= alloc_slot_next;
            staging_full <= &occupied_next;
        end
    end

    // Staging write
    assign stage_write_enable = beat_valid && beat_has_slot;
    assign stage_write_row    = {beat_slot, beat_index};
    assign stage_write_data   = data_q;

    // ===============================================================
    // CRC and FEC syndromes
    // ===============================================================

    // Bytes 250-255 enter the CRC as zero and the FEC only as check bytes
    logic [255:0] beat_data;
    logic [47:0]  crc_remainder;
    logic [47:0]  crc_next;
    logic [47:0]  fec_sums;
    logic [47:0]  fec_next;
    logic [47:0]  syndrome0;
    logic         syndrome_valid;

    assign beat_data = {beat_onehot[7] ? 48'h0 : data_q[255:208], data_q[207:0]};
    assign crc_next  = crc48_apply(CRC_BEAT,
                                   (beat_onehot[0] || beat_onehot[4]) ? 48'hFFFF_FFFF_FFFF : crc_remainder,
                                   beat_data);
    assign fec_next  = (beat_onehot[0] ? 48'h0 : fec_sums)
                       ^ fec_beat_terms(fec_groups(FEC_GROUP, beat_data), beat_onehot)
                       ^ (beat_onehot[7] ? fec_check_terms(data_q[255:208]) : 48'h0);

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            crc_remainder <= crc_next;
            fec_sums      <= fec_next;
        end
        if (beat_half0_end) begin
            syndrome0 <= crc_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            syndrome_valid <= 1'b0;
        end else begin
            syndrome_valid <= beat_last;
        end
    end

    // ===============================================================
    // FEC decoder
    // ===============================================================

    logic        locate_valid;
    logic [2:0]  locate_slot;
    logic [2:0]  error_found;
    logic [23:0] error_byte;
    logic [23:0] error_value;
    logic        verdict_next_valid;
    logic [2:0]  verdict_next_slot;
    logic        verdict_next_pass0;
    logic        verdict_next_pass1;
    logic        verdict_valid;
    logic        corrected_pass0;
    logic        corrected_pass1;
    logic        decoder_busy;
    logic [2:0]  back_slot;

    flc_fec_dec #(
        .LAYOUT_A (1'b1)
    ) u_fec_dec (
        .clk                (clk),
        .rst                (rst),
        .syndrome_valid     (syndrome_valid),
        .syndrome_slot      (back_slot),
        .s0                 (fec_sums[23:0]),
        .s1                 (fec_sums[47:24]),
        .remainder0         ({16'h0, syndrome0}),
        .remainder1         ({16'h0, crc_remainder}),
        .locate_valid       (locate_valid),
        .locate_slot        (locate_slot),
        .error_found        (error_found),
        .uncorrectable      (),
        .error_byte         (error_byte),
        .error_value        (error_value),
        .verdict_next_valid (verdict_next_valid),
        .verdict_next_slot  (verdict_next_slot),
        .verdict_next_pass0 (verdict_next_pass0),
        .verdict_next_pass1 (verdict_next_pass1),
        .verdict_valid      (verdict_valid),
        .verdict_slot       (),
        .corrected_pass0    (corrected_pass0),
        .corrected_pass1    (corrected_pass1),
        .busy               (decoder_busy)
    );

    // ===============================================================
    // Front flit: header and half 0
    // ===============================================================

    logic [15:0] front_header;
    logic        front_half0_done;
    logic        front_half0_pass;
    logic        front_checked;
    logic [2:0]  front_class;
    logic        front_forward;
    logic        front_queued;

    // The sequence check waits until every older flit has completed and
    // the link has taken its accept or reject, so expected_seq is current.
    logic        pulse_pending;
    logic        back_valid;
    logic        drop_pending;
    logic        front_check;
    logic [3:0]  front_class_now;

    logic        front_go;

    assign front_check     = front_active && front_half0_done && front_half0_pass && !front_checked
                             && !back_valid && !pulse_pending && !abandon;
    assign front_class_now = classify(front_header[1:0], front_header[8:3], expected_seq);
    assign front_go        = front_class_now[3] && front_class_now[1] && front_has_slot;

    always_ff @(posedge clk) begin
        if (beat_first) begin
            front_header <= data_q[15:0];
        end
        if (beat_half0_end) begin
            front_half0_pass <= (crc_next == 48'h0);
        end
        if (front_check) begin
            front_class <= {front_class_now[3], front_class_now[1:0]};
        end
    end

    // A flit whose half 0 fails raw is never checked here, so its forward
    // flag must start clear rather than keep the previous flit's value.
    always_ff @(posedge clk) begin
        if (rst) begin
            front_half0_done <= 1'b0;
            front_checked    <= 1'b0;
            front_forward    <= 1'b0;
            front_queued     <= 1'b0;
        end else if (beat_first) begin
            front_half0_done <= 1'b0;
            front_checked    <= 1'b0;
            front_forward    <= 1'b0;
            front_queued     <= 1'b0;
        end else begin
            if (beat_half0_end) begin
                front_half0_done <= 1'b1;
            end
            if (front_check) begin
                front_checked <= 1'b1;
                front_forward <= front_go && !drop_pending;
                front_queued  <= front_go;
            end
        end
    end

    // ===============================================================
    // Back flit: verdict and completion
    // ===============================================================

    logic        back_has_slot;
    logic        back_nop;
    logic [15:0] back_header;
    logic        back_half0_raw;
    logic        back_half1_raw;
    logic        back_checked;
    logic [2:0]  back_class;
    logic        back_forward;
    logic        back_queued;
    logic        back_verdict_done;
    logic        back_pass0;
    logic        back_pass1;
    logic [2:0]  back_found;
    logic [2:0]  back_error_half;

    logic        transfer;
    logic        front_checked_now;
    logic        front_forward_now;
    logic [2:0]  front_class_merged;

    assign transfer           = beat_last && !abandon;
    assign front_checked_now  = front_checked || front_check;
    assign front_class_merged = front_check ? {front_class_now[3], front_class_now[1:0]} : front_class;
    assign front_forward_now  = front_check ? (front_go && !drop_pending) : front_forward;

    // Corrected header from the located errors of interleaves 0 and 1
    logic [15:0] header_fix;

    assign header_fix[7:0]  = (error_found[0] && error_byte[7:0] == 8'd0) ? error_value[7:0] : 8'h00;
    assign header_fix[15:8] = (error_found[1] && error_byte[15:8] == 8'd1) ? error_value[15:8] : 8'h00;

    // Verdict of the back flit, registered in this cycle
    logic        verdict_now;
    logic        half0_known;
    logic        half1_known;
    logic        half0_pass;
    logic        half1_pass;
    logic        back_check;
    logic [3:0]  back_class_now;
    logic [2:0]  class_final;
    logic        back_go;
    logic        complete;

    assign verdict_now    = verdict_valid && back_valid && !back_verdict_done
                            && !(back_half0_raw && back_half1_raw);
    assign half0_known    = back_half0_raw || back_verdict_done || verdict_now;
    assign half1_known    = back_half1_raw || back_verdict_done || verdict_now;
    assign half0_pass     = back_half0_raw || (back_verdict_done ? back_pass0 : (verdict_now && corrected_pass0));
    assign half1_pass     = back_half1_raw || (back_verdict_done ? back_pass1 : (verdict_now && corrected_pass1));
    assign back_check     = back_valid && !back_checked && half0_known && half0_pass && !pulse_pending;
    assign back_class_now = classify(back_header[1:0], back_header[8:3], expected_seq);
    assign back_go        = back_class_now[3] && back_class_now[1] && back_has_slot && !drop_pending;
    assign class_final    = back_check ? {back_class_now[3], back_class_now[1:0]} : back_class;
    assign complete       = back_valid && half0_known && half1_known && (back_checked || back_check || !half0_pass);

    always_ff @(posedge clk) begin
        if (rst) begin
            back_valid <= 1'b0;
        end else if (transfer) begin
            back_valid <= 1'b1;
        end else if (complete) begin
            back_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (transfer) begin
            back_slot         <= front_slot;
            back_has_slot     <= front_has_slot;
            back_nop          <= front_nop;
            back_header       <= front_header;
            back_half0_raw    <= front_half0_pass;
            back_half1_raw    <= (crc_next == 48'h0);
            back_checked      <= front_checked_now;
            back_class        <= front_class_merged;
            back_forward      <= front_forward_now;
            back_queued       <= front_check ? front_go : front_queued;
            back_verdict_done <= 1'b0;
        end else begin
            if (locate_valid && !back_half0_raw) begin
                back_header <= back_header ^ header_fix;
            end
            if (locate_valid) begin
                back_found <= error_found;
                back_error_half <= {error_byte[23], error_byte[15], error_byte[7]};
            end
            if (verdict_now) begin
                back_verdict_done <= 1'b1;
                back_pass0        <= corrected_pass0;
                back_pass1        <= corrected_pass1;
            end
            if (back_check) begin
                back_checked <= 1'b1;
                back_class   <= {back_class_now[3], back_class_now[1:0]};
                back_forward <= back_go;
            end
        end
    end

    // ===============================================================
    // Outcome
    // ===============================================================

    // Forwarded without waiting for half 1 unless the replay of an odd
    // failure is due: that flit goes only whole, since its even half is
    // dropped and a second odd failure would leave nothing to send. It is
    // queued at the front check all the same and waits in the table.
    // A raw NOP that corrects into a payload has no slot, so it is lost
    // as a CRC failure and the partner replays it.
    logic forward_early;
    logic payload;
    logic header_ok;
    logic is_duplicate;
    logic is_expected;
    logic odd_failure;
    logic type_failure;
    logic forwarded;
    logic lost_crc;
    logic lost_room;
    logic lost_sequence;
    logic accepted;
    logic any_corrected;

    assign forward_early = back_check ? back_go : back_forward;
    assign payload       = class_final[2];
    assign header_ok     = half0_pass;
    assign is_duplicate  = payload && class_final[0];
    assign is_expected   = payload && class_final[1];
    assign odd_failure   = header_ok && payload && !half1_pass;
    assign type_failure  = header_ok && payload && back_nop;
    assign lost_crc      = !header_ok || odd_failure || type_failure;
    assign lost_room     = header_ok && payload && !is_duplicate && half1_pass && !back_has_slot && !back_nop;
    assign lost_sequence = header_ok && payload && half1_pass && back_has_slot && !is_expected && !is_duplicate;
    assign accepted      = header_ok && is_expected && half1_pass && back_has_slot;
    assign forwarded     = forward_early || (accepted && drop_pending);
    assign any_corrected = (!back_half0_raw && half0_pass) || (!back_half1_raw && half1_pass);

    always_ff @(posedge clk) begin
        if (rst) begin
            drop_pending <= 1'b0;
        end else if (complete) begin
            if (forward_early && odd_failure) begin
                drop_pending <= 1'b1;
            end else if (accepted) begin
                drop_pending <= 1'b0;
            end
        end
    end

    // A flit cut short by a new start is lost; its reject waits for the
    // older flit in the back stage so that the link sees them in order.
    // Cuts that wait together are counted, and each is reported in a
    // cycle of its own. The count cannot wrap: the back stage holds a
    // flit fewer than eight cycles after its last beat, and each cut
    // flit takes at least one beat.
    logic [2:0] abandon_count;
    logic       abandon_reject;

    assign abandon_reject = (abandon_count != 3'd0) && !back_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            abandon_count <= 3'd0;
        end else if (abandon && !abandon_reject) begin
            abandon_count <= abandon_count + 3'd1;
        end else if (!abandon && abandon_reject) begin
            abandon_count <= abandon_count - 3'd1;
        end
    end

    // Link pulses and counter events
    logic header_pulse;
    logic header_from_front;

    assign header_from_front = front_check && (front_class_now[3] || front_class_now[2]);
    assign header_pulse      = header_from_front || (back_check && (back_class_now[3] || back_class_now[2]));

    always_ff @(posedge clk) begin
        if (rst) begin
            header_valid    <= 1'b0;
            accept          <= 1'b0;
            reject          <= 1'b0;
            duplicate       <= 1'b0;
            event_crc_error <= 1'b0;
            event_corrected <= 1'b0;
            event_overflow  <= 1'b0;
            event_seq_error <= 1'b0;
        end else begin
            header_valid    <= header_pulse;
            accept          <= complete && accepted;
            reject          <= (complete && (lost_crc || lost_room || lost_sequence)) || abandon_reject;
            duplicate       <= complete && header_ok && is_duplicate;
            event_crc_error <= (complete && lost_crc) || abandon_reject;
            event_corrected <= complete && forwarded && any_corrected;
            event_overflow  <= complete && lost_room;
            event_seq_error <= complete && lost_sequence;
        end
    end

    always_ff @(posedge clk) begin
        if (header_pulse) begin
            header_nak <= header_from_front ? front_header[2] : back_header[2];
            header_ack <= header_from_front ? front_header[14:9] : back_header[14:9];
        end
    end

    assign pulse_pending = accept || reject;

    // ===============================================================
    // Slot table
    // ===============================================================

    logic [7:0]  slot_go;
    logic [7:0]  slot_waiting;
    logic [7:0]  slot_skip;
    logic [7:0]  slot_received;
    logic [7:0]  slot_drop_even;
    logic [7:0]  slot_odd_empty;
    logic [23:0] slot_apply;
    logic [191:0] slot_byte;
    logic [191:0] slot_value;

    // Corrections used: located in a held half that passed
    logic [2:0] verdict_apply;
    logic       verdict_empty;
    logic       table_verdict;

    assign table_verdict = verdict_next_valid && back_valid && back_has_slot && !(back_half0_raw && back_half1_raw);
    assign verdict_empty = !back_half1_raw && !verdict_next_pass1;

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            verdict_apply[i] = back_found[i]
                               && (back_error_half[i] ? (!back_half1_raw && verdict_next_pass1)
                                                      : (!back_half0_raw && verdict_next_pass0));
        end
    end

    assign odd_verdict_valid = table_verdict;
    assign odd_verdict_slot  = verdict_next_slot;
    assign odd_verdict_empty = verdict_empty;
    assign odd_verdict_apply = verdict_apply;

    logic [7:0] release_onehot;
    logic [7:0] front_onehot_slot;
    logic [7:0] back_onehot_slot;
    logic [7:0] head_onehot_slot;

    // A discarded flit's skip bit frees its slot in the next cycle
    assign release_onehot    = slot_release ? (8'h01 << release_slot) : 8'h00;
    assign slot_free         = release_onehot | slot_skip;
    assign front_onehot_slot = 8'h01 << front_slot;
    assign back_onehot_slot  = 8'h01 << back_slot;
    assign head_onehot_slot  = 8'h01 << head_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_go        <= 8'h00;
            slot_waiting   <= 8'h00;
            slot_skip      <= 8'h00;
            slot_received  <= 8'h00;
            slot_drop_even <= 8'h00;
            slot_odd_empty <= 8'h00;
            slot_apply     <= 24'h0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                if (slot_free[s]) begin
                    slot_go[s]             <= 1'b0;
                    slot_waiting[s]        <= 1'b0;
                    slot_skip[s]           <= 1'b0;
                    slot_received[s]       <= 1'b0;
                    slot_drop_even[s]      <= 1'b0;
                    slot_odd_empty[s]      <= 1'b0;
                    slot_apply[3 * s +: 3] <= 3'b000;
                end else begin
                    if (beat_last && front_has_slot && front_onehot_slot[s]) begin
                        slot_received[s] <= 1'b1;
                    end
                    if (front_check && front_go && front_onehot_slot[s]) begin
                        slot_go[s]        <= 1'b1;
                        slot_waiting[s]   <= drop_pending;
                        slot_drop_even[s] <= drop_pending;
                    end
                    if (abandon && front_has_slot && front_onehot_slot[s]) begin
                        slot_go[s]   <= 1'b0;
                        slot_skip[s] <= 1'b1;
                    end
                    if (complete && back_has_slot && back_onehot_slot[s]) begin
                        if (forwarded) begin
                            if (!back_queued) begin
                                slot_go[s] <= 1'b1;
                            end
                            slot_waiting[s] <= 1'b0;
                        end else begin
                            slot_skip[s] <= 1'b1;
                        end
                        if (accepted && drop_pending) begin
                            slot_drop_even[s] <= 1'b1;
                        end
                    end
                    if (table_verdict && back_onehot_slot[s]) begin
                        slot_odd_empty[s]      <= verdict_empty;
                        slot_apply[3 * s +: 3] <= verdict_apply;
                    end
                    // The go bit is set once, as the slot is queued, and
                    // cleared as the egress takes it, so that the stale
                    // head of an empty queue never names a sendable slot.
                    if (slot_taken && head_onehot_slot[s]) begin
                        slot_go[s] <= 1'b0;
                    end
                end
            end
        end
    end

    // Decoded slot enables instead of a variable part-select write, for
    // the same reason as the egress FIFO: Yosys writes that select back in
    // a form that Verilator reads differently.
    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            if (locate_valid && back_has_slot && locate_slot == 3'(s)) begin
                slot_byte[24 * s +: 24]  <= error_byte;
                slot_value[24 * s +: 24] <= error_value;
            end
        end
    end

    // A forwarded flit may start in the cycle that its last beat is in
    // the input register. So may the replay of an odd failure, which the
    // egress withdraws in the next cycle unless its half 1 passed raw.
    // Its B beat 0 is then steered from the registered half 1 decision,
    // with no CRC compare in the start path.
    logic [7:0] released_onehot;
    logic [7:0] slot_wait;
    logic [7:0] slot_ready;
    logic       front_is_head;

    assign odd_released    = back_valid && back_half1_raw;
    assign released_onehot = odd_released ? back_onehot_slot : 8'h00;
    assign slot_wait       = slot_waiting & ~released_onehot;
    assign slot_ready      = slot_go & slot_received & ~slot_wait;
    assign front_is_head   = (front_slot == head_slot);

    // The last beat enters after the slot select, not before it
    assign head_send = slot_ready[head_slot] || (beat_last && front_has_slot && front_is_head && slot_go[head_slot]);
    assign head_wait = slot_wait[head_slot];

    // ===============================================================
    // Forwarding order
    // ===============================================================

    // Slots of forwarded flits in the order their go bits were set, head
    // in entry 0. A queued flit that is then discarded is always the
    // newest, so it leaves from the tail.
    logic [7:0][2:0] queue_slot;
    logic [3:0]      queue_count;
    logic            queue_push;
    logic [2:0]      queue_push_slot;
    logic            queue_drop;
    logic [3:0]      queue_write;

    assign queue_push      = (front_check && front_go) || (complete && back_has_slot && forwarded && !back_queued);
    assign queue_push_slot = front_check ? front_slot : back_slot;
    assign queue_drop      = (abandon && front_has_slot && front_queued) || (complete && back_queued && !forwarded);
    assign queue_write     = queue_count - {3'd0, slot_taken};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (rst) begin
                queue_slot[i] <= 3'd0;
            end else if (queue_push && queue_write == 4'(i)) begin
                queue_slot[i] <= queue_push_slot;
            end else if (slot_taken && i < 7) begin
                queue_slot[i] <= queue_slot[i + 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 4'd0;
        end else begin
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, slot_taken} - {3'd0, queue_drop};
        end
    end

    assign head_slot = queue_slot[0];

    // Table read port
    assign entry_drop_even = slot_drop_even[entry_slot];
    assign entry_odd_empty = slot_odd_empty[entry_slot];
    assign entry_apply     = slot_apply[3 * entry_slot +: 3];
    assign entry_byte      = slot_byte[24 * entry_slot +: 24];
    assign entry_value     = slot_value[24 * entry_slot +: 24];

    // ===============================================================
    // Activity
    // ===============================================================

    assign ingress_busy = (beat_first && !first_nop) || (front_active && !front_nop) || (back_valid && !back_nop)
                          || (occupied != 8'h00);
    assign busy         = valid_q || front_active || back_valid || (occupied != 8'h00)
                          || syndrome_valid || decoder_busy || (abandon_count != 3'd0) || header_valid
                          || accept || reject || duplicate || event_crc_error || event_corrected
                          || event_overflow || event_seq_error;

endmodule
