// ------------------------------------------------------------------
// flc_rx_std.sv   Port B ingress, check and staging
// ------------------------------------------------------------------

module flc_rx_std (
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

    output logic         flit_ready,
    output logic         flit_pending,
    output logic [2:0]   flit_slot,
    output logic         flit_split,
    output logic [2:0]   flit_fix,
    output logic [23:0]  flit_fix_byte,
    output logic [23:0]  flit_fix_value,
    input  logic         flit_taken,
    output logic         verdict_valid,
    output logic         verdict_accept,
    input  logic         slot_release,
    input  logic [2:0]   release_slot,
    output logic         ingress_busy,

    output logic         busy,
    output logic         event_crc_error,
    output logic         event_corrected,
    output logic         event_overflow,
    output logic         event_seq_error,
    output logic         event_format_error
);

    import flc_pkg::*;

    localparam crc64_matrix_t     CRC_BEAT  = crc64_matrix(BEAT_BYTES);
    localparam fec_group_matrix_t FEC_GROUP = fec_group_matrix();

    // Receive rules of one flit whose CRC passed, in the order of the
    // link rules: reserved type, NOP, duplicate, staging room, sequence.
    // A flit that arrived as a NOP has no slot, so if its header corrects
    // to a payload it is lost as a CRC failure rather than for room, and
    // a duplicate is no exception.
    typedef struct packed {
        logic use_header;
        logic accept;
        logic duplicate;
        logic overflow;
        logic seq_error;
        logic reserved;
        logic type_error;
    } outcome_t;

    function automatic outcome_t classify(input logic [1:0] flit_type,
                                          input logic [5:0] seq,
                                          input logic       room,
                                          input logic       arrived_nop,
                                          input logic [5:0] expected);
        outcome_t   result;
        logic       payload;
        logic [5:0] distance;
        payload   = (flit_type == FLIT_PAYLOAD);
        distance  = expected - seq;
        result.use_header = payload || (flit_type == FLIT_NOP);
        result.reserved   = !result.use_header;
        result.duplicate  = payload && (distance != 6'd0) && (distance <= 6'd32);
        result.type_error = payload && arrived_nop;
        result.overflow   = payload && !result.duplicate && !arrived_nop && !room;
        result.seq_error  = payload && !result.duplicate && room && (distance != 6'd0);
        result.accept     = payload && room && (distance == 6'd0);
        return result;
    endfunction

    // ===============================================================
    // Input register
    // ===============================================================

    logic [255:0] beat_q;
    logic         valid_q;
    logic         start_q;

    always_ff @(posedge clk) begin
        beat_q <= rx_data;
    end

    always_ff @(posedge clk_free) begin
        if (rst) begin
            valid_q <= 1'b0;
            start_q <= 1'b0;
        end else begin
            valid_q <= rx_valid;
            start_q <= rx_valid && rx_start;
        end
    end

    // ===============================================================
    // Beat count and staging slot
    // ===============================================================

    logic       receiving;
    logic [2:0] beat_count;
    logic [7:0] beat_mark;
    logic [2:0] slot;
    logic       has_slot;
    logic       arrived_nop;
    logic [7:0] slot_used;

    logic       beat_in;
    logic [2:0] beat_index;
    logic [7:0] beat_onehot;
    logic       last_beat;
    logic       cut_short;
    logic [2:0] free_slot;
    logic [2:0] slot_now;
    logic       has_slot_now;
    logic       first_nop;
    logic       nop_now;

    assign beat_in     = valid_q && (start_q || receiving);
    assign beat_index  = start_q ? 3'd0 : beat_count;
    assign beat_onehot = start_q ? 8'd1 : beat_mark;
    assign last_beat   = beat_in && beat_onehot[7];
    assign cut_short   = valid_q && start_q && receiving;

    always_comb begin
        free_slot = 3'd0;
        for (int s = 7; s >= 0; s--) begin
            if (!slot_used[s]) begin
                free_slot = 3'(s);
            end
        end
    end

    // A flit whose raw header says NOP is never forwarded, so it takes
    // no staging slot and does not hold back port A's NOP acks.
    assign first_nop    = (beat_q[1:0] == FLIT_NOP);
    assign nop_now      = start_q ? first_nop : arrived_nop;
    assign slot_now     = start_q ? free_slot : slot;
    assign has_slot_now = start_q ? !(&slot_used) && !first_nop : has_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            receiving   <= 1'b0;
            beat_count  <= 3'd0;
            beat_mark   <= 8'd1;
            slot        <= 3'd0;
            has_slot    <= 1'b0;
            arrived_nop <= 1'b0;
        end else if (beat_in) begin
            receiving   <= !last_beat;
            beat_count  <= beat_index + 3'd1;
            beat_mark   <= {beat_onehot[6:0], beat_onehot[7]};
            slot        <= slot_now;
            has_slot    <= has_slot_now;
            arrived_nop <= nop_now;
        end
    end

    assign stage_write_enable = beat_in && has_slot_now;
    assign stage_write_row    = {slot_now, beat_index};
    assign stage_write_data   = beat_q;

    // ===============================================================
    // CRC and FEC syndromes
    // ===============================================================

    // The CRC runs on over its field to the end of beat 7 with the check
    // bytes taken as zero, so the remainder is zero when the CRC passes.
    logic [255:0] check_span;
    logic [63:0]  crc_in;
    logic [63:0]  crc_next;
    logic [63:0]  crc_state;
    logic [47:0]  fec_terms;
    logic [47:0]  fec_next;
    logic [47:0]  fec_sums;

    always_comb begin
        check_span = beat_q;
        if (beat_onehot[7]) begin
            check_span[255:208] = 48'd0;
        end
    end

    assign crc_in   = beat_onehot[0] ? {64{1'b1}} : crc_state;
    assign crc_next = crc64_apply(CRC_BEAT, crc_in, check_span);

    always_comb begin
        fec_terms = fec_beat_terms(fec_groups(FEC_GROUP, check_span), beat_onehot);
        if (beat_onehot[7]) begin
            fec_terms = fec_terms ^ fec_check_terms(beat_q[255:208]);
        end
    end

    assign fec_next = beat_onehot[0] ? fec_terms : fec_sums ^ fec_terms;

    // Both hold their flit's syndromes during cycle 9, the only cycle in
    // which the FEC decoder samples them.
    always_ff @(posedge clk) begin
        if (beat_in) begin
            crc_state <= crc_next;
            fec_sums  <= fec_next;
        end
    end

    // Header and slot 7 bytes 12-15 (B bytes 124-127)
    logic [15:0] header_q;
    logic [31:0] slot7_tail;

    always_ff @(posedge clk) begin
        if (beat_in && beat_onehot[0]) begin
            header_q <= beat_q[15:0];
        end
        if (beat_in && beat_onehot[3]) begin
            slot7_tail <= beat_q[255:224];
        end
    end

    // ===============================================================
    // Raw decision (registered in cycle 9)
    // ===============================================================

    logic        raw_pass;
    outcome_t    raw_outcome;

    assign raw_pass    = (crc_next == 64'd0);
    assign raw_outcome = classify(header_q[1:0], header_q[8:3], has_slot_now, nop_now, expected_seq);

    // Record of the last complete flit, kept until the next one ends
    logic        done;
    logic        held;
    logic [15:0] record_header;
    logic [2:0]  record_slot;
    logic        record_has_slot;
    logic        record_nop;
    logic        record_split;
    logic        record_accept;

    logic        raw_header_valid;
    logic        raw_accept;
    logic        raw_duplicate;
    logic        raw_overflow;
    logic        raw_seq_error;
    logic        raw_reserved;

    always_ff @(posedge clk) begin
        if (last_beat) begin
            record_slot     <= slot_now;
            record_has_slot <= has_slot_now;
            record_nop      <= nop_now;
            record_accept   <= raw_pass && raw_outcome.accept;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done             <= 1'b0;
            raw_header_valid <= 1'b0;
            raw_accept       <= 1'b0;
            raw_duplicate    <= 1'b0;
            raw_overflow     <= 1'b0;
            raw_seq_error    <= 1'b0;
            raw_reserved     <= 1'b0;
        end else begin
            done             <= last_beat;
            raw_header_valid <= last_beat && raw_pass && raw_outcome.use_header;
            raw_accept       <= last_beat && raw_pass && raw_outcome.accept;
            raw_duplicate    <= last_beat && raw_pass && raw_outcome.duplicate;
            raw_overflow     <= last_beat && raw_pass && raw_outcome.overflow;
            raw_seq_error    <= last_beat && raw_pass && raw_outcome.seq_error;
            raw_reserved     <= last_beat && raw_pass && raw_outcome.reserved;
        end
    end

    // ===============================================================
    // FEC decoder
    // ===============================================================

    logic        syndrome_valid;
    logic        locate_valid;
    logic [2:0]  error_found;
    logic [23:0] error_byte;
    logic [23:0] error_value;
    logic        fec_verdict_valid;
    logic        corrected_pass0;
    logic        fec_busy;

    assign syndrome_valid = done && held;

    // Slots, the per-interleave failure flags and the odd-half outputs
    // serve layout A only. The verdict of a B flit is used as registered.
    // verilator lint_off PINCONNECTEMPTY
    flc_fec_dec #(
        .LAYOUT_A (1'b0)
    ) u_fec_dec (
        .clk                (clk),
        .rst                (rst),
        .syndrome_valid     (syndrome_valid),
        .syndrome_slot      (record_slot),
        .s0                 (fec_sums[23:0]),
        .s1                 (fec_sums[47:24]),
        .remainder0         (crc_state),
        .remainder1         (64'd0),
        .locate_valid       (locate_valid),
        .locate_slot        (),
        .error_found        (error_found),
        .uncorrectable      (),
        .error_byte         (error_byte),
        .error_value        (error_value),
        .verdict_next_valid (),
        .verdict_next_slot  (),
        .verdict_next_pass0 (),
        .verdict_next_pass1 (),
        .verdict_valid      (fec_verdict_valid),
        .verdict_slot       (),
        .corrected_pass0    (corrected_pass0),
        .corrected_pass1    (),
        .busy               (fec_busy)
    );
    // verilator lint_on PINCONNECTEMPTY

    // ===============================================================
    // Held flit
    // ===============================================================

    // A flit that failed its raw CRC waits for the decoder. Its header
    // and slot 7 bytes are corrected where an error was located there.
    logic [15:0] header_fix;
    logic [31:0] slot7_fix;

    always_comb begin
        header_fix = 16'd0;
        if (error_found[0] && (error_byte[7:0] == 8'd0)) begin
            header_fix[7:0] = error_value[7:0];
        end
        if (error_found[1] && (error_byte[15:8] == 8'd1)) begin
            header_fix[15:8] = error_value[15:8];
        end
    end

    always_comb begin
        slot7_fix = 32'd0;
        for (int i = 0; i < 3; i++) begin
            for (int b = 0; b < 4; b++) begin
                if (error_found[i] && (error_byte[8 * i +: 8] == 8'(124 + b))) begin
                    slot7_fix[8 * b +: 8] = error_value[8 * i +: 8];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            held <= 1'b0;
        end else if (last_beat) begin
            held <= !raw_pass;
        end else if (fec_verdict_valid) begin
            held <= 1'b0;
        end
    end

    // A flit with data in slot 7 bytes 12-15 is split into two A flits.
    // A held flit is tested on its corrected bytes, which are the ones
    // forwarded if its verdict passes.
    always_ff @(posedge clk) begin
        if (last_beat) begin
            record_split <= (slot7_tail != 32'd0);
        end else if (locate_valid) begin
            record_split <= ((slot7_tail ^ slot7_fix) != 32'd0);
        end
    end

    // The corrected header replaces the raw one in the record
    always_ff @(posedge clk) begin
        if (last_beat) begin
            record_header <= header_q;
        end else if (locate_valid) begin
            record_header <= record_header ^ header_fix;
        end
    end

    outcome_t held_outcome;
    outcome_t held_outcome_q;

    assign held_outcome = classify(record_header[1:0], record_header[8:3], record_has_slot, record_nop, expected_seq);

    // Push into the flit queue in cycle 11, so that the head is never due
    // before cycle 12
    logic step_ten;
    logic step_eleven;
    logic push;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_ten    <= 1'b0;
            step_eleven <= 1'b0;
        end else begin
            step_ten    <= done;
            step_eleven <= step_ten;
        end
    end

    always_ff @(posedge clk) begin
        if (step_eleven) begin
            held_outcome_q <= held_outcome;
        end
    end

    assign push = step_eleven && (held ? held_outcome.accept : record_accept);

    // Final verdict of a held flit (registered in cycle 13)
    logic verdict_pass;
    logic verdict_fail;

    assign verdict_pass = fec_verdict_valid && corrected_pass0;
    assign verdict_fail = fec_verdict_valid && !corrected_pass0;

    assign verdict_valid  = fec_verdict_valid && held_outcome_q.accept;
    assign verdict_accept = corrected_pass0;

    // ===============================================================
    // Flit queue
    // ===============================================================

    // Flits that are forwarded or wait for their verdict, in arrival
    // order, with the select data of each: staging slot, split flag and
    // the correction of each interleave
    logic [7:0][2:0]  queue_slot;
    logic [7:0]       queue_split;
    logic [7:0][2:0]  queue_fix;
    logic [7:0][23:0] queue_fix_byte;
    logic [7:0][23:0] queue_fix_value;
    logic [2:0]       queue_head;
    logic [2:0]       queue_tail;
    logic [3:0]       queue_count;
    logic             tail_pending;

    logic             pending_taken;
    logic             drop_tail;

    assign flit_ready   = (queue_count != 4'd0);
    assign flit_pending = tail_pending && (queue_count == 4'd1);

    assign pending_taken = flit_taken && flit_pending;
    assign drop_tail     = tail_pending && fec_verdict_valid && !corrected_pass0;

    // A located correction is written ahead of the push, into the entry
    // at the tail. That entry is free whenever the flit holds a slot,
    // because every queued flit holds another one.
    always_ff @(posedge clk) begin
        if (locate_valid && record_has_slot) begin
            queue_fix[queue_tail]       <= error_found;
            queue_fix_byte[queue_tail]  <= error_byte;
            queue_fix_value[queue_tail] <= error_value;
        end else if (push && !held) begin
            queue_fix[queue_tail] <= 3'd0;
        end
        if (push) begin
            queue_slot[queue_tail]         <= record_slot;
            queue_split[queue_tail]        <= record_split;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head   <= 3'd0;
            queue_tail   <= 3'd0;
            queue_count  <= 4'd0;
            tail_pending <= 1'b0;
        end else begin
            if (flit_taken) begin
                queue_head <= queue_head + 3'd1;
            end
            if (push) begin
                queue_tail <= queue_tail + 3'd1;
            end else if (drop_tail) begin
                queue_tail <= queue_tail - 3'd1;
            end
            queue_count <= queue_count + {3'd0, push} - {3'd0, flit_taken} - {3'd0, drop_tail};
            if (push) begin
                tail_pending <= held;
            end else if (pending_taken || fec_verdict_valid) begin
                tail_pending <= 1'b0;
            end
        end
    end

    assign flit_slot         = queue_slot[queue_head];
    assign flit_split        = queue_split[queue_head];
    assign flit_fix          = queue_fix[queue_head];
    assign flit_fix_byte     = queue_fix_byte[queue_head];
    assign flit_fix_value    = queue_fix_value[queue_head];

    // ===============================================================
    // Staging slots
    // ===============================================================

    logic [7:0] slot_free;

    always_comb begin
        slot_free = 8'd0;
        if (slot_release) begin
            slot_free[release_slot] = 1'b1;
        end
        if (done && !held && !record_accept && record_has_slot) begin
            slot_free[record_slot] = 1'b1;
        end
        if (fec_verdict_valid && !(corrected_pass0 && held_outcome_q.accept) && record_has_slot) begin
            slot_free[record_slot] = 1'b1;
        end
        if (cut_short && has_slot) begin
            slot_free[slot] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_used <= 8'd0;
        end else begin
            slot_used <= (slot_used & ~slot_free) | ((beat_in && start_q && has_slot_now) ? (8'd1 << free_slot) : 8'd0);
        end
    end

    // ===============================================================
    // Link and counter outputs
    // ===============================================================

    // A flit cut short by a new start is lost like a CRC failure. Its
    // pulses wait until the flit before it has no verdict outstanding
    // and for a cycle with no other verdict, so that the link sees the
    // two flits in order and no count is lost. Cuts that wait together
    // are counted, and each is reported in a cycle of its own. The count
    // cannot wrap: a held flit's verdict comes fewer than eight cycles
    // after its last beat, and each cut flit takes at least one beat.
    logic [2:0] cut_count;
    logic       cut_report;

    assign cut_report = (cut_count != 3'd0) && !held && !done && !fec_verdict_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            cut_count <= 3'd0;
        end else if (cut_short && !cut_report) begin
            cut_count <= cut_count + 3'd1;
        end else if (!cut_short && cut_report) begin
            cut_count <= cut_count - 3'd1;
        end
    end

    assign header_valid = raw_header_valid || (verdict_pass && held_outcome_q.use_header);
    assign header_nak   = record_header[2];
    assign header_ack   = record_header[14:9];

    assign accept    = raw_accept || (verdict_pass && held_outcome_q.accept);
    assign duplicate = raw_duplicate || (verdict_pass && held_outcome_q.duplicate);
    assign reject = raw_overflow || raw_seq_error || verdict_fail || cut_report
                    || (verdict_pass && (held_outcome_q.overflow || held_outcome_q.seq_error || held_outcome_q.type_error));

    assign event_crc_error    = verdict_fail || cut_report || (verdict_pass && held_outcome_q.type_error);
    assign event_corrected    = verdict_pass && held_outcome_q.accept;
    assign event_overflow     = raw_overflow || (verdict_pass && held_outcome_q.overflow);
    assign event_seq_error    = raw_seq_error || (verdict_pass && held_outcome_q.seq_error);
    assign event_format_error = raw_reserved || (verdict_pass && held_outcome_q.reserved);

    // The gate enable counts every flit, NOP flits included, while the
    // egress NOP rule counts only flits that can be forwarded.
    assign ingress_busy = (valid_q && start_q && !first_nop) || (receiving && !arrived_nop) || (slot_used != 8'd0);
    assign busy         = valid_q || receiving || (slot_used != 8'd0) || done || step_ten || step_eleven
                          || fec_busy || (cut_count != 3'd0);

endmodule
