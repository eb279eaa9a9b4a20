// ------------------------------------------------------------------
// vervet_flc_tb.sv   Self-checking testbench of the flit converter
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module vervet_flc_tb;

  import flc_tb_pkg::*;

  // ------------------------------------------------------------------
  // Limits from the specification
  // ------------------------------------------------------------------

  localparam int AB_LATENCY_LIMIT = 13;
  localparam int BA_LATENCY_LIMIT = 18;
  localparam int AB_OFFSET        = 5;
  localparam int BA_OFFSET        = 8;
  localparam int A_ACK_WINDOW     = 240;
  localparam int B_ACK_WINDOW     = 235;
  localparam int SYNC_CYCLES      = 2;
  localparam int BA_LATENCY       = 15;
  localparam int SPLIT_LAG        = 8;
  localparam int MOVED_LATENCY    = BA_LATENCY + SPLIT_LAG;

  localparam bit [31:0] ID_VALUE  = 32'h464C4301;

  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_SCRATCH     = 16'h0004;
  localparam bit [15:0] ADDR_A_TIMEOUT   = 16'h0010;
  localparam bit [15:0] ADDR_B_TIMEOUT   = 16'h0014;
  localparam bit [15:0] ADDR_A_STATUS    = 16'h0018;
  localparam bit [15:0] ADDR_B_STATUS    = 16'h001C;
  localparam bit [15:0] ADDR_A_CRC       = 16'h0020;
  localparam bit [15:0] ADDR_A_CORRECTED = 16'h0024;
  localparam bit [15:0] ADDR_A_NAKS      = 16'h0028;
  localparam bit [15:0] ADDR_A_REPLAYS   = 16'h002C;
  localparam bit [15:0] ADDR_A_TIMEOUTS  = 16'h0030;
  localparam bit [15:0] ADDR_A_OVERFLOWS = 16'h0034;
  localparam bit [15:0] ADDR_A_SEQ       = 16'h0038;
  localparam bit [15:0] ADDR_B_CRC       = 16'h0040;
  localparam bit [15:0] ADDR_B_CORRECTED = 16'h0044;
  localparam bit [15:0] ADDR_B_NAKS      = 16'h0048;
  localparam bit [15:0] ADDR_B_REPLAYS   = 16'h004C;
  localparam bit [15:0] ADDR_B_TIMEOUTS  = 16'h0050;
  localparam bit [15:0] ADDR_B_OVERFLOWS = 16'h0054;
  localparam bit [15:0] ADDR_B_SEQ       = 16'h0058;
  localparam bit [15:0] ADDR_B_FORMAT    = 16'h005C;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  real    period_ns = 1.0;
  real    cfg_period_ns = 10.0;
  real    scan_period_ns = 10.0;
  logic   pclk = 0;
  logic   cfg_clk = 0;
  logic   scan_clk = 0;
  logic   pclk_rst_n = 0;
  logic   cfg_rst_n = 0;
  longint cycle = 0;
  bit     clocks_parked = 0;
  bit     scan_clk_run = 0;

  // A parked clock stops high
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!(clocks_parked && pclk))
        pclk = ~pclk;
    end
  end

  // cfg_clk runs at a phase that never lines up with pclk
  initial begin
    #3.37;
    forever begin
      #(cfg_period_ns / 2.0);
      if (!(clocks_parked && cfg_clk))
        cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    forever begin
      #(scan_period_ns / 2.0);
      if (scan_clk_run)
        scan_clk = ~scan_clk;
    end
  end

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------

  logic [255:0] a_rx_data = '0;
  logic         a_rx_valid = 0;
  logic         a_rx_start = 0;
  wire  [255:0] a_tx_data;
  wire          a_tx_valid;
  wire          a_tx_start;
  logic         a_tx_ready = 0;
  logic [255:0] b_rx_data = '0;
  logic         b_rx_valid = 0;
  logic         b_rx_start = 0;
  wire  [255:0] b_tx_data;
  wire          b_tx_valid;
  wire          b_tx_start;
  logic         b_tx_ready = 0;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // The bench follows the clock that reaches each domain: scan_clk in
  // scan mode, else the functional clock
  wire pclk_root = scan_mode ? scan_clk : pclk;
  wire cfg_root  = scan_mode ? scan_clk : cfg_clk;

  always @(posedge pclk_root)
    cycle <= cycle + 1;

  vervet_flc dut (
    .pclk       (pclk),
    .pclk_rst_n (pclk_rst_n),
    .a_rx_data  (a_rx_data),
    .a_rx_valid (a_rx_valid),
    .a_rx_start (a_rx_start),
    .a_tx_data  (a_tx_data),
    .a_tx_valid (a_tx_valid),
    .a_tx_start (a_tx_start),
    .a_tx_ready (a_tx_ready),
    .b_rx_data  (b_rx_data),
    .b_rx_valid (b_rx_valid),
    .b_rx_start (b_rx_start),
    .b_tx_data  (b_tx_data),
    .b_tx_valid (b_tx_valid),
    .b_tx_start (b_tx_start),
    .b_tx_ready (b_tx_ready),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------
  // Partners and scoreboard
  // ------------------------------------------------------------------

  flc_scoreboard sb;
  flc_partner    host;
  flc_partner    expander;

  bit    streams_on = 0;
  bit    tx_quiet = 0;
  string test_name = "workload";

  // Inputs are driven and outputs sampled on the falling edge, so the
  // bench works alike on the RTL and on zero-delay netlists.
  always @(negedge pclk_root) begin
    logic  valid;
    logic  start;
    beat_t data;
    bit    ready_a;
    bit    ready_b;

    if (streams_on) begin
      ready_a = host.ready_now(cycle);
      ready_b = expander.ready_now(cycle);
      if (tx_quiet) begin
        if (a_tx_valid !== 1'b0)
          check_fail("port A: tx_valid is not low during the pclk reset");
        if (b_tx_valid !== 1'b0)
          check_fail("port B: tx_valid is not low during the pclk reset");
      end
      else begin
        host.step_rx(cycle, a_tx_valid, a_tx_start, a_tx_data, ready_a);
        expander.step_rx(cycle, b_tx_valid, b_tx_start, b_tx_data, ready_b);
      end
      host.step_timer();
      expander.step_timer();

      host.step_tx(cycle, valid, start, data);
      a_rx_valid = valid;
      a_rx_start = start;
      a_rx_data  = data;
      expander.step_tx(cycle, valid, start, data);
      b_rx_valid = valid;
      b_rx_start = start;
      b_rx_data  = data;
      a_tx_ready = ready_a;
      b_tx_ready = ready_b;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge pclk_root);
  endtask

  // ------------------------------------------------------------------
  // Register port requester
  // ------------------------------------------------------------------

  bit     reg_pending = 0;
  bit     reg_hold_in_reset = 0;
  int     reg_acks = 0;
  real    reg_ack_rises [$];

  always @(posedge reg_ack)
    reg_ack_rises.push_back($realtime);

  bit monitors_on = 0;

  always @(negedge cfg_root) begin
    if (monitors_on && cfg_rst_n === 1'b1 && reg_ack !== 1'b0 && reg_ack !== 1'b1)
      check_fail("reg_ack is unknown");
    if (monitors_on && reg_ack === 1'b1) begin
      reg_acks++;
      if (cfg_rst_n !== 1'b1)
        check_fail("reg_ack during the cfg reset");
      else if (!reg_pending)
        check_fail("reg_ack without a request");
    end
  end

  // One access. Returns with acked low when a cfg reset cut it short or no
  // acknowledge came in time.
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output bit acked);
    int waited = 0;
    acked = 0;
    rdata = 0;
    error = 0;
    @(negedge cfg_root);
    reg_req     = 1;
    reg_write   = write;
    reg_addr    = address;
    reg_wdata   = wdata;
    reg_pending = 1;
    forever begin
      @(negedge cfg_root);
      if (reg_ack === 1'b1) begin
        acked = 1;
        rdata = reg_rdata;
        error = reg_error;
        break;
      end
      if (cfg_rst_n !== 1'b1 && !reg_hold_in_reset)
        break;
      waited++;
      if (waited > 60) begin
        check_fail($sformatf("register access to %04h got no reg_ack", address));
        break;
      end
    end
    if (acked) begin
      @(negedge cfg_root);
      if (reg_ack !== 1'b0)
        check_fail("reg_ack is longer than one cfg_clk cycle");
    end
    reg_req     = 0;
    reg_write   = 0;
    reg_pending = 0;
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] rdata);
    bit error;
    bit acked;
    reg_access(0, address, 0, rdata, error, acked);
    if (acked && error)
      check_fail($sformatf("read of %04h gave reg_error", address));
  endtask

  task automatic reg_write_word(input bit [15:0] address, input bit [31:0] wdata);
    bit [31:0] rdata;
    bit        error;
    bit        acked;
    reg_access(1, address, wdata, rdata, error, acked);
    if (acked && error)
      check_fail($sformatf("write of %04h gave reg_error", address));
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] rdata;
    reg_read(address, rdata);
    if (rdata !== expected)
      check_fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, rdata, expected));
  endtask

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  function automatic void settle_partner(flc_partner p);
    p.tx_rate        = 1;
    p.tx_phase       = 0;
    p.gap            = 0;
    p.paused         = 0;
    p.nop_enable     = 1;
    p.timeout        = 600;
    p.junk_when_idle = 1;
    p.decoy          = 0;
    p.ready_rate     = 1;
    p.ready_phase    = 0;
    p.ready_off      = 0;
    p.ack_delay      = 0;
    p.deaf           = 0;
    p.nak_requests   = 0;
    p.drop_requests  = 0;
    p.expect_clean   = 0;
    p.no_nop_allowed = 0;
    p.nak_check      = 0;
    p.nak_on_nak     = 0;
    p.window         = 32;
    p.corrupt_nops   = 0;
    p.ack_hold_until = -1;
    p.start_after    = -1;
    p.nop_at         = -1;
    p.nop_period     = 0;
    p.nop_until      = -1;
  endfunction

  task automatic reset_block();
    streams_on  = 0;
    pclk_rst_n  = 0;
    cfg_rst_n   = 0;
    a_rx_valid  = 0;
    b_rx_valid  = 0;
    a_tx_ready  = 0;
    b_tx_ready  = 0;
    repeat (3) @(negedge cfg_clk);
    @(negedge pclk);
    pclk_rst_n = 1;
    @(negedge cfg_clk);
    cfg_rst_n = 1;
    @(negedge pclk);
    host.restart();
    expander.restart();
    sb.reset();
    streams_on = 1;
    cycles(4);
    monitors_on = 1;
  endtask

  function automatic bit all_quiet();
    return host.idle() && expander.idle() && sb.pending[DIR_AB].size() == 0 && sb.pending[DIR_BA].size() == 0;
  endfunction

  task automatic drain(int limit, string what);
    int waited = 0;
    while (!all_quiet()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        check_fail($sformatf("%s: traffic did not drain in %0d cycles (A unacked %0d queue %0d, B unacked %0d queue %0d, pending A to B %0d, B to A %0d)",
                             what, limit, host.unacked(), host.queue.size(), expander.unacked(),
                             expander.queue.size(), sb.pending[DIR_AB].size(), sb.pending[DIR_BA].size()));
        return;
      end
    end
    cycles(60);
  endtask

  function automatic inject_t error_at(bit [5:0] seq, int location, bit [7:0] value);
    inject_t e;
    e.kind          = 1;
    e.seq           = seq;
    e.count         = 1;
    e.location[0]   = location;
    e.value[0]      = value;
    e.seq_offset    = 0;
    e.type_override = 0;
    e.cut_after     = 0;
    e.extra_header  = 0;
    e.pattern       = '0;
    e.refec         = 0;
    return e;
  endfunction

  // Two bad bytes in one interleave of the given byte range, drawn until the
  // decoder names a location in [aim_first, aim_last] (or reports the
  // interleave uncorrectable when aim_first is negative)
  function automatic inject_t double_error(bit [5:0] seq, int first, int last, int aim_first, int aim_last);
    inject_t     e = error_at(seq, 0, 0);
    flit_t       pattern;
    fec_result_t r;
    int          interleave;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      interleave    = $urandom_range(2, 0);
      e.location[0] = first + $urandom_range((last - first) / 3 - 1, 0) * 3;
      e.location[0] = e.location[0] - (e.location[0] % 3) + interleave;
      e.location[1] = first + $urandom_range((last - first) / 3 - 1, 0) * 3;
      e.location[1] = e.location[1] - (e.location[1] % 3) + interleave;
      if (e.location[0] < first || e.location[1] < first || e.location[0] > last || e.location[1] > last)
        continue;
      if (e.location[0] == e.location[1])
        continue;
      e.value[0] = 8'($urandom_range(255, 1));
      e.value[1] = 8'($urandom_range(255, 1));
      pattern = '0;
      pattern[8*e.location[0] +: 8] = e.value[0];
      pattern[8*e.location[1] +: 8] = e.value[1];
      r = fec_decode(pattern);
      if (aim_first < 0 && r.uncorrectable[interleave])
        break;
      if (aim_first >= 0 && r.found[interleave] && r.location[interleave] >= aim_first &&
          r.location[interleave] <= aim_last)
        break;
    end
    e.count = 2;
    return e;
  endfunction

  // ------------------------------------------------------------------
  // Reference vectors
  // ------------------------------------------------------------------

  // The bench's own CRC, FEC, verdict and layout functions must agree with
  // the reference model's vectors before any test runs.
  task automatic check_vectors();
    string       directory = "tests/cases/vectors";
    bit [31:0]   index [0:127];
    beat_t       in_beats [0:255];
    beat_t       out_beats [0:255];
    bit [31:0]   words [0:255];
    int          cases;
    int          mismatches = 0;
    int          outputs;
    flit_t       input_flit;
    flit_t       output_flit;
    flit_t       body;
    verdict_t    v;
    fec_result_t r;
    bit [31:0]   got [8];
    bit          port_b;
    int          input_count;
    int          output_count;

    for (int k = 0; k < 128; k++)
      index[k] = 'x;
    $readmemh({directory, "/index.hex"}, index);
    cases = index[0];
    if ($isunknown(index[0]) || cases < 1 || cases > 100) begin
      check_fail("reference vectors: index.hex missing or unreadable");
      return;
    end

    for (int n = 0; n < cases; n++) begin
      port_b       = index[n + 1][0];
      input_count  = index[n + 1][15:8];
      output_count = index[n + 1][23:16];
      for (int k = 0; k < 256; k++) begin
        in_beats[k]  = 'x;
        out_beats[k] = 'x;
        words[k]     = 'x;
      end
      $readmemh($sformatf("%s/case_%02d_in.hex", directory, n), in_beats);
      $readmemh($sformatf("%s/case_%02d_exp.hex", directory, n), words);
      if (output_count > 0)
        $readmemh($sformatf("%s/case_%02d_out.hex", directory, n), out_beats);
      outputs = 0;

      for (int f = 0; f < input_count; f++) begin
        for (int b = 0; b < 8; b++)
          input_flit[256*b +: 256] = in_beats[8*f + b];
        if ($isunknown(input_flit)) begin
          check_fail($sformatf("reference vectors: case %0d input flit %0d unreadable", n, f));
          mismatches++;
          continue;
        end
        v = port_b ? verdict_b(input_flit) : verdict_a(input_flit);
        r = fec_decode(input_flit);
        got[0] = {30'd0, v.raw1, v.raw0};
        got[1] = {30'd0, v.ok1, v.ok0};
        got[2] = {30'd0, v.used1, v.used0};
        got[3] = 0;
        got[4] = 0;
        got[5] = 0;
        for (int i = 0; i < 3; i++) begin
          got[3][2*i +: 2] = r.uncorrectable[i] ? 2'd2 : (r.found[i] ? 2'd1 : 2'd0);
          if (r.found[i]) begin
            got[4][8*i +: 8] = 8'(r.location[i]);
            got[5][8*i +: 8] = r.value[i];
          end
        end
        for (int w = 0; w < 6; w++)
          if (got[w] !== words[8*f + w]) begin
            check_fail($sformatf("reference vectors: case %0d flit %0d word %0d is %08h, model says %08h",
                                 n, f, w, got[w], words[8*f + w]));
            mismatches++;
          end
        if (port_b && words[8*f + 6][2] !== is_split(v.data)) begin
          check_fail($sformatf("reference vectors: case %0d flit %0d split flag differs", n, f));
          mismatches++;
        end

        // a split flit gives two A flits, the second with its header in [31:16]
        for (int part = 0; part < 2 && words[8*f + 6][0] === 1'b1; part++) begin
          if (part == 1 && !(port_b && is_split(v.data)))
            break;
          for (int b = 0; b < 8; b++)
            output_flit[256*b +: 256] = out_beats[8*outputs + b];
          outputs++;
          if (port_b && is_split(v.data)) begin
            body = (part == 0) ? split_first(v.data) : split_second(v.data);
            body = build_a(body, words[8*f + 7][16*part +: 16]);
          end
          else if (port_b) begin
            body = build_a(map_b_to_a(v.data), words[8*f + 7][15:0]);
          end
          else begin
            body = map_a_to_b(v.data);
            if (words[8*f + 6][3])
              body = odd_failed_part(body);
            if (words[8*f + 6][4])
              body = even_dropped_part(body);
            body = build_b(body, words[8*f + 7][15:0]);
          end
          if (body !== output_flit) begin
            check_fail($sformatf("reference vectors: case %0d output flit %0d differs: %s", n, outputs - 1,
                                 flit_difference(body, output_flit)));
            mismatches++;
          end
        end
      end
      if (outputs != output_count) begin
        check_fail($sformatf("reference vectors: case %0d has %0d output flits, %0d were matched", n,
                             output_count, outputs));
        mismatches++;
      end
    end
    $display("reference vectors: %0d cases checked, %0d mismatches", cases, mismatches);
  endtask

  // ------------------------------------------------------------------
  // Test: workload
  // ------------------------------------------------------------------

  task automatic test_workload();
    longint begin_cycle;
    longint window_first;
    longint window_last;
    longint ab_rate;
    longint ba_rate;
    real    begin_ns;

    host.ack_delay        = A_ACK_WINDOW - 7;
    expander.ack_delay    = B_ACK_WINDOW - 7;
    host.expect_clean     = 1;
    expander.expect_clean = 1;
    sb.measure[DIR_AB]    = 1;
    sb.measure[DIR_BA]    = 1;
    sb.set_exact(DIR_AB, 1, 0);

    // both links start in the same cycle
    begin_cycle  = cycle;
    begin_ns     = $realtime;
    window_first = begin_cycle + 400;
    window_last  = window_first + 2400;
    host.count_from     = window_first;
    host.count_to       = window_last;
    expander.count_from = window_first;
    expander.count_to   = window_last;
    host.push_random(400);
    expander.push_random(400);
    drain(8000, "workload");

    ab_rate = (expander.counted_beats * 1000) / (window_last - window_first);
    ba_rate = (host.counted_beats * 1000) / (window_last - window_first);
    $display("FIGURE ab_latency_cycles %0d", sb.latency_max[DIR_AB]);
    $display("FIGURE ba_latency_cycles %0d", sb.latency_max[DIR_BA]);
    $display("FIGURE ab_beats_per_kcycle %0d", ab_rate);
    $display("FIGURE ba_beats_per_kcycle %0d", ba_rate);
    $display("FIGURE workload_begin_ns %0d", longint'(begin_ns));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (sb.latency_count[DIR_AB] < 300 || sb.latency_count[DIR_BA] < 300)
      check_fail($sformatf("workload: only %0d and %0d flits were measured", sb.latency_count[DIR_AB],
                           sb.latency_count[DIR_BA]));
    if (sb.latency_max[DIR_AB] > AB_LATENCY_LIMIT)
      check_fail($sformatf("A to B latency %0d cycles, limit %0d", sb.latency_max[DIR_AB], AB_LATENCY_LIMIT));
    if (sb.latency_max[DIR_BA] > BA_LATENCY_LIMIT)
      check_fail($sformatf("B to A latency %0d cycles, limit %0d", sb.latency_max[DIR_BA], BA_LATENCY_LIMIT));
    if (ab_rate < 1000)
      check_fail($sformatf("A to B throughput %0d beats per 1000 cycles, target 1000", ab_rate));
    if (ba_rate < 1000)
      check_fail($sformatf("B to A throughput %0d beats per 1000 cycles, target 1000", ba_rate));
  endtask

  // ------------------------------------------------------------------
  // Test: L0p on one port, with errors
  // ------------------------------------------------------------------

  // Errors in both halves of A flits or in B flits, spaced so that each one
  // meets a link without an outstanding NAK
  task automatic l0p_errors(flc_partner p, int flits);
    bit [5:0] base = p.next_seq;
    for (int k = 0; k < flits; k++) begin
      case (k % 8)
        2: p.inject(error_at(base + 6'(k), p.layout_a ? 40 : 70, 8'h5A));
        4: p.inject(error_at(base + 6'(k), p.layout_a ? 200 : 160, 8'h33));
        6: if (p.layout_a)
             p.inject(double_error(base + 6'(k), 130, 243, -1, 0));
           else
             p.inject(double_error(base + 6'(k), 2, 241, -1, 0));
        7: if (p.layout_a)
             p.inject(double_error(base + 6'(k), 2, 121, -1, 0));
        default: ;
      endcase
    end
  endtask

  task automatic test_l0p(int port);
    flc_partner slow = (port == PORT_A) ? host : expander;
    int         dir_in = (port == PORT_A) ? DIR_AB : DIR_BA;

    foreach (sb.offset_limit[d])
      sb.offset_limit[d] = -1;
    sb.offset_limit[dir_in] = (port == PORT_A) ? AB_OFFSET : BA_OFFSET;
    host.timeout     = 400;
    expander.timeout = 400;

    for (int step = 0; step < 2; step++) begin
      int rate = (step == 0) ? 2 : 4;
      slow.tx_rate    = rate;
      slow.ready_rate = rate;
      if (port == PORT_A)
        sb.set_exact(DIR_AB, 1, host.next_seq);

      // clean first, then with errors
      host.push_random(24 / rate * 2);
      expander.push_random(24 / rate * 2);
      drain(6000, $sformatf("L0p port %s every %0d cycles", port == PORT_A ? "A" : "B", rate));
      l0p_errors(host, 40 / rate * 2);
      l0p_errors(expander, 40 / rate * 2);
      host.push_random(40 / rate * 2);
      expander.push_random(40 / rate * 2);
      drain(12000, $sformatf("L0p port %s every %0d cycles with errors", port == PORT_A ? "A" : "B", rate));
    end
    $display("L0p port %s: %0d A to B odd-half closes, largest offsets %0d and %0d cycles", port == PORT_A ? "A" : "B",
             sb.odd_closes[DIR_AB], sb.offset_max[DIR_AB], sb.offset_max[DIR_BA]);
    slow.tx_rate    = 1;
    slow.ready_rate = 1;
    if (port == PORT_B)
      nop_in_l0p();
  endtask

  // ------------------------------------------------------------------
  // Test: errors in A flits
  // ------------------------------------------------------------------

  // Flits that the partner sends on behind a lost one, up to its replay,
  // are sequence errors
  task automatic sequence_errors(int d, string what);
    bit [31:0] value;
    reg_read((d == DIR_AB) ? ADDR_A_SEQ : ADDR_B_SEQ, value);
    if (value < sb.seq_errors[d] || value > sb.seq_errors[d] + sb.seq_errors_open[d])
      check_fail($sformatf("%s: %s_SEQ_ERRORS reads %0d, expected %0d%s", what, (d == DIR_AB) ? "A" : "B", value,
                           sb.seq_errors[d],
                           sb.seq_errors_open[d] > 0 ? $sformatf(" to %0d", sb.seq_errors[d] + sb.seq_errors_open[d]) : ""));
    $display("%s: %0d sequence errors counted, %0d expected, %0d open", what, value, sb.seq_errors[d],
             sb.seq_errors_open[d]);
  endtask

  task automatic test_errors_a();
    bit [5:0]  s;
    bit [31:0] value;
    inject_t   e;
    int        corrected_expected = 0;
    int        failed_expected = 0;
    int        closes_before;

    host.timeout       = 300;
    host.nak_check     = 1;
    expander.nak_check = 1;
    sb.set_exact(DIR_AB, 1, 0);
    expander.push_random(200);

    // odd-half corrections at full rate with no lag
    s = host.next_seq;
    host.inject(error_at(s + 2, 140, 8'h01));
    host.inject(error_at(s + 5, 170, 8'h80));
    host.inject(error_at(s + 8, 246, 8'h44));
    host.inject(error_at(s + 10, 242, 8'h0F));
    corrected_expected += 4;
    host.push_random(12);
    drain(2000, "odd-half corrections");

    // flit k clean, flit k+1 held in half 0, header and CRC field bytes
    s = host.next_seq;
    host.inject(error_at(s + 5, 20, 8'hA5));
    host.inject(error_at(s + 6, 1, 8'h10));
    host.inject(error_at(s + 9, 124, 8'hFF));
    e = error_at(s + 10, 30, 8'h21);
    e.count       = 2;
    e.location[1] = 200;
    e.value[1]    = 8'h12;
    host.inject(e);
    host.inject(error_at(s + 11, 97, 8'h02));
    corrected_expected += 5;
    host.push_random(14);
    drain(2000, "even-half corrections");

    // FEC check bytes only: both halves pass raw, nothing is corrected
    s = host.next_seq;
    host.inject(error_at(s + 1, 250, 8'h77));
    host.inject(error_at(s + 3, 255, 8'h01));
    e = error_at(s + 5, 252, 8'h09);
    e.count       = 2;
    e.location[1] = 253;
    e.value[1]    = 8'h90;
    host.inject(e);
    host.push_random(8);
    drain(2000, "FEC check byte errors");
    reg_expect(ADDR_A_CORRECTED, corrected_expected, "A_CORRECTED after single-byte errors");
    reg_expect(ADDR_A_CRC, 0, "A_CRC_ERRORS after correctable errors");

    // odd half uncorrectable: empty-slot close, then the replay without its even half
    closes_before = sb.odd_closes[DIR_AB];
    s = host.next_seq;
    host.inject(double_error(s + 3, 130, 243, -1, 0));
    failed_expected++;
    host.push_random(10);
    drain(3000, "odd-half failure");

    // two bad bytes in one odd interleave, decoder names an even-half byte
    s = host.next_seq;
    host.inject(double_error(s + 2, 130, 243, 2, 121));
    failed_expected++;
    host.push_random(8);
    drain(3000, "odd-half miscorrection into the even half");

    // even half uncorrectable
    s = host.next_seq;
    host.inject(double_error(s + 4, 2, 121, -1, 0));
    failed_expected++;
    host.push_random(8);
    drain(3000, "even-half failure");

    // replay after an odd-half failure fails in its even half, then in its odd half
    s = host.next_seq;
    host.inject(double_error(s + 1, 130, 243, -1, 0));
    host.inject(double_error(s + 1, 2, 121, -1, 0));
    host.inject(double_error(s + 1, 130, 243, -1, 0));
    failed_expected += 3;
    host.push_random(6);
    drain(4000, "failed replays after an odd-half failure");
    if (sb.odd_closes[DIR_AB] - closes_before != 3)
      check_fail($sformatf("expected 3 odd-half closes on port B, saw %0d", sb.odd_closes[DIR_AB] - closes_before));
    reg_expect(ADDR_A_CRC, failed_expected, "A_CRC_ERRORS after uncorrectable errors");
    reg_expect(ADDR_A_CORRECTED, corrected_expected, "A_CORRECTED after uncorrectable errors");

    // a flit cut short by a new rx_start
    s = host.next_seq;
    e = error_at(s + 3, 0, 0);
    e.count     = 0;
    e.cut_after = 4;
    host.inject(e);
    host.push_random(8);
    drain(3000, "flit cut short by rx_start");
    reg_read(ADDR_A_NAKS, value);
    if (value != host.naks_received)
      check_fail($sformatf("A_NAKS_SENT reads %0d, port A partner received %0d NAKs", value, host.naks_received));
    drain(3000, "errors_a end");

    odd_fails_again();
    dense_corrections();
    crc_residues();
    sequence_errors(DIR_AB, "errors_a");
  endtask

  // ------------------------------------------------------------------
  // Test: errors in B flits
  // ------------------------------------------------------------------

  task automatic test_errors_b();
    bit [5:0]  s;
    bit [31:0] value;
    inject_t   e;
    flit_t     body;
    int        corrected_expected = 0;

    expander.timeout   = 300;
    host.nak_check     = 1;
    expander.nak_check = 1;
    host.push_random(160);

    // correctable: data bytes in each interleave, header, CRC field, row 5
    // followed by a clean flit
    s = expander.next_seq;
    expander.inject(error_at(s + 1, 10, 8'h01));
    expander.inject(error_at(s + 2, 101, 8'hFE));
    expander.inject(error_at(s + 3, 239, 8'h40));
    expander.inject(error_at(s + 4, 0, 8'h02));
    expander.inject(error_at(s + 6, 242, 8'h81));
    expander.inject(error_at(s + 7, 249, 8'h18));
    expander.inject(error_at(s + 9, 170, 8'h3C));
    expander.inject(error_at(s + 11, 125, 8'h66));
    corrected_expected += 8;
    expander.push_random(14);
    drain(2000, "B correctable errors");

    // FEC check bytes only
    s = expander.next_seq;
    expander.inject(error_at(s + 1, 251, 8'h01));
    e = error_at(s + 3, 254, 8'h5A);
    e.count       = 2;
    e.location[1] = 255;
    e.value[1]    = 8'hA5;
    expander.inject(e);
    expander.push_random(6);
    drain(2000, "B check byte errors");
    reg_expect(ADDR_B_CORRECTED, corrected_expected, "B_CORRECTED after correctable errors");
    reg_expect(ADDR_B_CRC, 0, "B_CRC_ERRORS after correctable errors");

    // uncorrectable B flits
    s = expander.next_seq;
    expander.inject(double_error(s + 2, 2, 241, -1, 0));
    expander.inject(double_error(s + 6, 2, 241, 2, 241));
    expander.push_random(10);
    drain(3000, "B uncorrectable errors");
    reg_expect(ADDR_B_CRC, 2, "B_CRC_ERRORS after uncorrectable errors");

    // split flits, which no counter counts
    expander.push_random(3);
    body = random_body(0);
    body[8*125 +: 8] = 8'h01;
    expander.push(body);
    expander.push_random(2);
    body = random_body(0);
    body[8*124 +: 32] = 32'hFFFF_FFFF;
    expander.push(body);
    expander.push_random(3);
    drain(2000, "split flits among clean flits");

    // reserved types: consumed, counted, their ack and NAK unused
    reg_read(ADDR_B_SEQ, value);
    e = error_at(0, 0, 0);
    e.kind         = 3;
    e.count        = 0;
    e.extra_header = make_header(2'b00, 1, 6'd5, expander.expected_seq);
    expander.inject(e);
    e.extra_header = make_header(2'b11, 1, 6'd0, expander.expected_seq);
    expander.inject(e);
    expander.push_random(4);
    drain(2000, "reserved flit types");
    reg_expect(ADDR_B_FORMAT, 2, "B_FORMAT_ERRORS after two split flits and two reserved types");
    reg_expect(ADDR_B_REPLAYS, 0, "B_REPLAYS after reserved types with NAK set");
    reg_expect(ADDR_B_SEQ, value, "B_SEQ_ERRORS after reserved types");

    // NOP flits with a correctable and an uncorrectable error
    e = error_at(0, 100, 8'h08);
    e.kind = 2;
    expander.inject(e);
    host.push_random(4);
    drain(2000, "corrected NOP");
    e = double_error(0, 2, 241, -1, 0);
    e.kind = 2;
    expander.inject(e);
    host.push_random(4);
    drain(2000, "lost NOP");
    reg_read(ADDR_B_NAKS, value);
    if (value != expander.naks_received)
      check_fail($sformatf("B_NAKS_SENT reads %0d, port B partner received %0d NAKs", value,
                           expander.naks_received));
    sequence_errors(DIR_BA, "errors_b");
  endtask

  // ------------------------------------------------------------------
  // Test: replay on both ports
  // ------------------------------------------------------------------

  // The other partner sends every second flit slot, so that staging absorbs
  // the replays and every NAK seen comes from a lost flit.
  task automatic nak_during_replay(flc_partner p, flc_partner other, string port);
    bit [5:0] expected_before;
    other.gap      = 8;
    p.nak_requests = 1;
    other.push_random(30);
    p.push_random(10);
    while (p.nak_requests != 0)
      cycles(1);
    expected_before = p.expected_seq;
    while (p.expected_seq != expected_before + 6'd2)
      cycles(1);
    p.nak_requests = 1;
    drain(4000, {"NAK during a replay on port ", port});
    other.gap = 0;
  endtask

  task automatic test_replay();
    bit [31:0] value;
    bit [31:0] a_replays;
    bit [31:0] b_replays;
    inject_t   e;

    host.nak_check     = 1;
    expander.nak_check = 1;
    reg_write_word(ADDR_A_TIMEOUT, 32'd150);
    reg_write_word(ADDR_B_TIMEOUT, 32'd150);

    // NAK replay on each port
    host.nak_requests = 1;
    expander.push_random(12);
    host.push_random(4);
    drain(3000, "NAK replay on port A");
    expander.nak_requests = 1;
    host.push_random(12);
    expander.push_random(4);
    drain(3000, "NAK replay on port B");
    reg_expect(ADDR_A_REPLAYS, 1, "A_REPLAYS after one NAK");
    reg_expect(ADDR_B_REPLAYS, 1, "B_REPLAYS after one NAK");

    // a NAK that arrives while a replay is running
    nak_during_replay(host, expander, "A");
    nak_during_replay(expander, host, "B");
    reg_expect(ADDR_A_REPLAYS, 3, "A_REPLAYS after a NAK during a replay");
    reg_expect(ADDR_B_REPLAYS, 3, "B_REPLAYS after a NAK during a replay");

    // timer replay: a flit lost without a NAK
    host.drop_requests = 1;
    expander.push_random(10);
    drain(3000, "timer replay on port A");
    expander.drop_requests = 1;
    host.push_random(10);
    drain(3000, "timer replay on port B");
    reg_expect(ADDR_A_TIMEOUTS, 1, "A_TIMEOUTS after one lost flit");
    reg_expect(ADDR_B_TIMEOUTS, 1, "B_TIMEOUTS after one lost flit");
    reg_read(ADDR_A_REPLAYS, a_replays);
    reg_read(ADDR_B_REPLAYS, b_replays);
    if (a_replays != 4)
      check_fail($sformatf("A_REPLAYS reads %0d after three NAK replays and a timer replay, expected 4", a_replays));
    if (b_replays != 4)
      check_fail($sformatf("B_REPLAYS reads %0d after three NAK replays and a timer replay, expected 4", b_replays));

    // replayed flits carry the current ack: the partner NAKs the very flit
    // whose header carried the block's NAK
    host.nak_on_nak = 1;
    host.inject(double_error(host.next_seq + 2, 2, 121, -1, 0));
    host.push_random(8);
    expander.push_random(16);
    drain(4000, "replay of a flit that carried a NAK on port A");
    if (host.nak_on_nak)
      check_fail("port A: no flit carried the NAK for the lost A flit");
    expander.nak_on_nak = 1;
    expander.inject(double_error(expander.next_seq + 2, 2, 241, -1, 0));
    expander.push_random(8);
    host.push_random(16);
    drain(4000, "replay of a flit that carried a NAK on port B");
    if (expander.nak_on_nak)
      check_fail("port B: no flit carried the NAK for the lost B flit");

    // replay with the reverse direction quiet
    expander.nak_requests = 1;
    host.push_random(6);
    drain(3000, "NAK replay on port B with port B quiet");

    // NAK and timer near each other: short timer, partner NAKs late
    reg_write_word(ADDR_A_TIMEOUT, 32'd40);
    host.ack_delay = 60;
    expander.push_random(20);
    drain(4000, "timer replays with acks later than the timer");
    host.ack_delay = 0;
    reg_write_word(ADDR_A_TIMEOUT, 32'h200);
    reg_write_word(ADDR_B_TIMEOUT, 32'h200);

    lost_ack(host);
    lost_ack(expander);
    replay_behind_ack();
    stale_acks(host);
    stale_acks(expander);
  endtask

  // ------------------------------------------------------------------
  // Test: staging overflow
  // ------------------------------------------------------------------

  task automatic test_overflow();
    bit [31:0] a_overflows;
    bit [31:0] b_overflows;
    bit [31:0] value;

    host.timeout     = 500;
    expander.timeout = 500;

    // A to B: port B stops taking beats
    host.push_random(80);
    cycles(50);
    expander.ready_off = 1;
    cycles(300);
    expander.ready_off = 0;
    drain(6000, "A to B overflow");
    reg_read(ADDR_A_OVERFLOWS, a_overflows);
    if (a_overflows == 0)
      check_fail("A_OVERFLOWS did not count while port B was stopped");

    // B to A: port A stops taking beats
    expander.push_random(80);
    cycles(50);
    host.ready_off = 1;
    cycles(300);
    host.ready_off = 0;
    drain(6000, "B to A overflow");
    reg_read(ADDR_B_OVERFLOWS, b_overflows);
    if (b_overflows == 0)
      check_fail("B_OVERFLOWS did not count while port A was stopped");

    // Both full at once: the expander loses every flit for 700 cycles and
    // the host for 300 of them, while both send at full rate. A partner
    // sends no NOP flit until its own last payload flit has left, so every
    // ack that clears the jam rides in a flit that the block discards.
    host.nop_enable     = 0;
    expander.nop_enable = 0;
    host.push_random(220);
    expander.push_random(220);
    cycles(40);
    expander.deaf = 1;
    cycles(200);
    host.deaf = 1;
    cycles(300);
    host.deaf = 0;
    cycles(200);
    expander.deaf = 0;
    for (int waited = 0; !(host.queue.size() == 0 && expander.queue.size() == 0); waited++) begin
      cycles(1);
      host.nop_enable     = host.queue.size() == 0;
      expander.nop_enable = expander.queue.size() == 0;
      if (waited > 12000) begin
        check_fail($sformatf("both directions full: no progress (A unacked %0d queue %0d timer replays %0d, B unacked %0d queue %0d timer replays %0d)",
                             host.unacked(), host.queue.size(), host.timer_replays, expander.unacked(),
                             expander.queue.size(), expander.timer_replays));
        break;
      end
    end
    host.nop_enable     = 1;
    expander.nop_enable = 1;
    drain(6000, "both directions full at once");
    reg_read(ADDR_A_OVERFLOWS, value);
    if (value <= a_overflows)
      check_fail("A_OVERFLOWS did not count with both directions full");
    reg_read(ADDR_B_OVERFLOWS, value);
    if (value <= b_overflows)
      check_fail("B_OVERFLOWS did not count with both directions full");
    reg_read(ADDR_B_TIMEOUTS, value);
    if (value == 0)
      check_fail("B_TIMEOUTS did not count while the expander lost every flit");

    full_windows();
    discarded_acks();
    staging_stall();
  endtask

  // ------------------------------------------------------------------
  // Test: one-way traffic and the NOP start rule
  // ------------------------------------------------------------------

  task automatic test_oneway();
    longint window_first;

    host.expect_clean     = 1;
    expander.expect_clean = 1;
    sb.measure[DIR_AB]    = 1;
    sb.measure[DIR_BA]    = 1;
    sb.set_exact(DIR_AB, 1, 0);

    // A to B with port B's receive side quiet: acks come back in NOP flits
    host.ack_delay     = A_ACK_WINDOW - 7;
    expander.ack_delay = B_ACK_WINDOW - 7;
    window_first = cycle + 400;
    expander.count_from = window_first;
    expander.count_to   = window_first + 1200;
    host.push_random(220);
    drain(5000, "one-way A to B");
    if (expander.counted_beats * 1000 / 1200 < 1000)
      check_fail($sformatf("one-way A to B throughput %0d beats per 1000 cycles", expander.counted_beats * 1000 / 1200));
    if (host.received_nops == 0)
      check_fail("one-way A to B: port A sent no NOP flit with its acks");

    window_first = cycle + 400;
    host.count_from = window_first;
    host.count_to   = window_first + 1200;
    expander.push_random(220);
    drain(5000, "one-way B to A");
    if (host.counted_beats * 1000 / 1200 < 1000)
      check_fail($sformatf("one-way B to A throughput %0d beats per 1000 cycles", host.counted_beats * 1000 / 1200));
    if (expander.received_nops == 0)
      check_fail("one-way B to A: port B sent no NOP flit with its acks");

    // both links start together at every relative phase, with acks due at once
    host.ack_delay     = 0;
    expander.ack_delay = 0;
    for (int offset = -8; offset <= 8; offset++) begin
      sb.latency_max[DIR_AB] = 0;
      sb.latency_max[DIR_BA] = 0;
      if (offset < 0) begin
        expander.push_random(6);
        cycles(-offset);
        host.push_random(6);
      end
      else begin
        host.push_random(6);
        cycles(offset);
        expander.push_random(6);
      end
      drain(2000, $sformatf("both links starting %0d cycles apart", offset));
      if (sb.latency_max[DIR_AB] > AB_LATENCY_LIMIT)
        check_fail($sformatf("links starting %0d cycles apart: A to B latency %0d, limit %0d", offset,
                             sb.latency_max[DIR_AB], AB_LATENCY_LIMIT));
      if (sb.latency_max[DIR_BA] > BA_LATENCY_LIMIT)
        check_fail($sformatf("links starting %0d cycles apart: B to A latency %0d, limit %0d", offset,
                             sb.latency_max[DIR_BA], BA_LATENCY_LIMIT));
    end

    nop_answering_partner(expander, host, "B to A with NOP answers on port A");
    nop_answering_partner(host, expander, "A to B with NOP answers on port B");
    nop_start_sweep();
  endtask

  // ------------------------------------------------------------------
  // Test: registers
  // ------------------------------------------------------------------

  typedef struct {
    bit [15:0] address;
    bit [31:0] reset_value;
    bit [31:0] writable;
  } register_t;

  register_t register_map [] = '{
    '{ADDR_ID,          32'h464C4301, 32'h0},
    '{ADDR_SCRATCH,     32'h0,        32'hFFFF_FFFF},
    '{ADDR_A_TIMEOUT,   32'h200,      32'hFFFF},
    '{ADDR_B_TIMEOUT,   32'h200,      32'hFFFF},
    '{ADDR_A_STATUS,    32'h0,        32'h0},
    '{ADDR_B_STATUS,    32'h0,        32'h0},
    '{ADDR_A_CRC,       32'h0,        32'hFFFF},
    '{ADDR_A_CORRECTED, 32'h0,        32'hFFFF},
    '{ADDR_A_NAKS,      32'h0,        32'hFFFF},
    '{ADDR_A_REPLAYS,   32'h0,        32'hFFFF},
    '{ADDR_A_TIMEOUTS,  32'h0,        32'hFFFF},
    '{ADDR_A_OVERFLOWS, 32'h0,        32'hFFFF},
    '{ADDR_A_SEQ,       32'h0,        32'hFFFF},
    '{ADDR_B_CRC,       32'h0,        32'hFFFF},
    '{ADDR_B_CORRECTED, 32'h0,        32'hFFFF},
    '{ADDR_B_NAKS,      32'h0,        32'hFFFF},
    '{ADDR_B_REPLAYS,   32'h0,        32'hFFFF},
    '{ADDR_B_TIMEOUTS,  32'h0,        32'hFFFF},
    '{ADDR_B_OVERFLOWS, 32'h0,        32'hFFFF},
    '{ADDR_B_SEQ,       32'h0,        32'hFFFF},
    '{ADDR_B_FORMAT,    32'h0,        32'hFFFF}
  };

  task automatic expect_error(input bit write, input bit [15:0] address);
    bit [31:0] rdata;
    bit        error;
    bit        acked;
    reg_access(write, address, 32'hDEAD_BEEF, rdata, error, acked);
    if (!acked || !error)
      check_fail($sformatf("%s of unmapped address %04h gave no reg_error", write ? "write" : "read", address));
    if (!write && rdata !== 0)
      check_fail($sformatf("read of unmapped address %04h returned %08h", address, rdata));
  endtask

  // Each event is a burst of one flit, so that no later flit meets the
  // go-back-N discard and counts as a sequence error
  task automatic counter_events();
    inject_t e;

    // A: two lost flits, three corrected, one sequence error
    sb.set_exact(DIR_AB, 1, host.next_seq);
    host.inject(double_error(host.next_seq, 2, 121, -1, 0));
    host.push_random(1);
    drain(2000, "A counter events");
    host.inject(double_error(host.next_seq, 130, 243, -1, 0));
    host.push_random(1);
    drain(2000, "A counter events");
    for (int k = 0; k < 3; k++) begin
      host.inject(error_at(host.next_seq, (k == 2) ? 1 : 50 + 100 * k, 8'h01));
      host.push_random(1);
      drain(2000, "A counter events");
    end
    e = error_at(host.next_seq, 0, 0);
    e.count      = 0;
    e.seq_offset = 1;
    host.inject(e);
    host.push_random(1);
    drain(2000, "A counter events");

    // B: one lost flit, two corrected, one sequence error
    expander.inject(double_error(expander.next_seq, 2, 241, -1, 0));
    expander.push_random(1);
    drain(2000, "B counter events");
    for (int k = 0; k < 2; k++) begin
      expander.inject(error_at(expander.next_seq, 60 + k, 8'h01));
      expander.push_random(1);
      drain(2000, "B counter events");
    end
    e = error_at(expander.next_seq, 0, 0);
    e.count      = 0;
    e.seq_offset = 3;
    expander.inject(e);
    expander.push_random(1);
    drain(2000, "B counter events");

    // replays and timeouts on each port
    host.nak_requests = 1;
    expander.push_random(1);
    drain(2000, "A replay event");
    host.drop_requests = 1;
    expander.push_random(1);
    drain(2000, "A timeout event");
    expander.nak_requests = 1;
    host.push_random(1);
    drain(2000, "B replay event");
    expander.drop_requests = 1;
    host.push_random(1);
    drain(2000, "B timeout event");
  endtask

  // A B flit of a reserved type, the one event of B_FORMAT_ERRORS
  function automatic inject_t reserved_type(bit [1:0] kind);
    inject_t e = error_at(0, 0, 0);
    e.kind         = 3;
    e.count        = 0;
    e.extra_header = make_header(kind, 0, 6'd0, expander.expected_seq);
    return e;
  endfunction

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] results [$];
    bit [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h1234_5678};

    // reset values
    foreach (register_map[k])
      reg_expect(register_map[k].address, register_map[k].reset_value, "reset value");

    // read and write, read-only registers ignore writes
    foreach (register_map[k]) begin
      foreach (patterns[p]) begin
        reg_write_word(register_map[k].address, patterns[p]);
        reg_expect(register_map[k].address,
                   (patterns[p] & register_map[k].writable) | (register_map[k].reset_value & ~register_map[k].writable),
                   "write and read back");
      end
      reg_write_word(register_map[k].address, register_map[k].reset_value);
    end

    // the two low address bits are ignored
    reg_expect(16'h0001, ID_VALUE, "ID at byte address 1");
    reg_write_word(16'h0007, 32'h0BAD_F00D);
    reg_expect(16'h0004, 32'h0BAD_F00D, "SCRATCH written at byte address 7");

    // unmapped addresses
    expect_error(0, 16'h0008);
    expect_error(1, 16'h000C);
    expect_error(0, 16'h003C);
    expect_error(1, 16'h003C);
    expect_error(0, 16'h0060);
    expect_error(0, 16'h0100);
    expect_error(1, 16'h8000);
    expect_error(0, 16'hFFFC);
    reg_expect(ADDR_SCRATCH, 32'h0BAD_F00D, "SCRATCH after writes to unmapped addresses");

    // back-to-back accesses
    for (int k = 0; k < 4; k++) begin
      reg_write_word(ADDR_SCRATCH, 32'h100 + k);
      reg_expect(ADDR_SCRATCH, 32'h100 + k, "back-to-back access");
    end

    // counters count their events
    reg_write_word(ADDR_A_TIMEOUT, 32'd200);
    reg_write_word(ADDR_B_TIMEOUT, 32'd200);
    counter_events();
    reg_expect(ADDR_A_CRC, 2, "A_CRC_ERRORS");
    reg_expect(ADDR_A_CORRECTED, 3, "A_CORRECTED");
    reg_expect(ADDR_A_SEQ, 1, "A_SEQ_ERRORS");
    reg_expect(ADDR_A_NAKS, 3, "A_NAKS_SENT");
    reg_expect(ADDR_A_TIMEOUTS, 1, "A_TIMEOUTS");
    reg_expect(ADDR_B_CRC, 1, "B_CRC_ERRORS");
    reg_expect(ADDR_B_CORRECTED, 2, "B_CORRECTED");
    reg_expect(ADDR_B_SEQ, 1, "B_SEQ_ERRORS");
    reg_expect(ADDR_B_NAKS, 2, "B_NAKS_SENT");
    reg_expect(ADDR_B_TIMEOUTS, 1, "B_TIMEOUTS");
    reg_expect(ADDR_A_REPLAYS, 2, "A_REPLAYS after one NAK and one timeout");
    reg_expect(ADDR_B_REPLAYS, 2, "B_REPLAYS after one NAK and one timeout");
    reg_expect(ADDR_A_OVERFLOWS, 0, "A_OVERFLOWS");
    reg_expect(ADDR_B_OVERFLOWS, 0, "B_OVERFLOWS");

    // status: expected sequence numbers, then flits held unacknowledged
    reg_expect(ADDR_A_STATUS, {18'd0, 2'(0), host.next_seq, 8'd0}, "A_STATUS when quiet");
    reg_expect(ADDR_B_STATUS, {18'd0, 2'(0), expander.next_seq, 8'd0}, "B_STATUS when quiet");
    reg_write_word(ADDR_A_TIMEOUT, 32'hFFFF);
    host.deaf = 1;
    expander.push_random(5);
    cycles(200);
    reg_read(ADDR_A_STATUS, status);
    if (status[5:0] != 5 || status[6] != 0)
      check_fail($sformatf("A_STATUS reads %08h with five flits unacknowledged", status));
    host.deaf = 0;

    // a smaller timeout written while the timer runs takes effect at once
    reg_write_word(ADDR_A_TIMEOUT, 32'd20);
    drain(1000, "timeout written while the timer runs");
    reg_expect(ADDR_A_TIMEOUTS, 2, "A_TIMEOUTS after the timeout was lowered");
    reg_write_word(ADDR_A_TIMEOUT, 32'h200);

    // saturation
    reg_write_word(ADDR_B_FORMAT, 32'hFFFE);
    for (int k = 0; k < 3; k++)
      expander.inject(reserved_type(2'b11));
    expander.push_random(1);
    drain(2000, "format errors at saturation");
    reg_expect(ADDR_B_FORMAT, 32'hFFFF, "B_FORMAT_ERRORS saturates");

    // a counter written near the cycle in which it counts: the event flit
    // starts 0 to 39 cycles after a cfg_clk edge, and the write request
    // rises on the next edge. The sweep shows one ordered change from the
    // written value to written+1 but cannot tell written+1 from a write that
    // wins one cycle earlier. The write's pclk cycle shows on the pins only
    // through a REPLAY_TIMEOUT write, and timing an A_TIMEOUTS expiry against
    // that put the change at least one cycle before the predicted write
    // cycle, so the timer's compare latency and the crossing are not pinned
    // down closely enough for an exact check.
    for (int offset = 0; offset < 40; offset++) begin
      @(negedge cfg_clk);
      fork
        reg_write_word(ADDR_B_FORMAT, 32'h0100);
        begin
          cycles(offset);
          expander.inject(reserved_type(2'b00));
        end
      join
      drain(1000, "format error near a counter write");
      reg_read(ADDR_B_FORMAT, value);
      results.push_back(value);
    end
    for (int k = 0; k < results.size(); k++) begin
      if (results[k] != 32'h100 && results[k] != 32'h101)
        check_fail($sformatf("counter written with 0x100 around one event reads %08h", results[k]));
      if (k > 0 && results[k] < results[k - 1])
        check_fail("counter write and event order is not monotonic in the event time");
    end
    if (results[0] != 32'h100 || results[results.size() - 1] != 32'h101)
      check_fail($sformatf("counter write sweep did not cross the write cycle (%08h to %08h)", results[0],
                           results[results.size() - 1]));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // The pclk reset is asserted on a falling edge, held, and released. The
  // partners restart their links with it and send well-formed decoy flits
  // with seq 0 while the block is in reset, which it must ignore.
  real pclk_reset_ns;
  real pclk_release_ns;

  task automatic pclk_reset_pulse(int hold_cycles, bit restart_traffic, int flits);
    @(negedge pclk);
    #(period_ns / 4.0);
    pclk_reset_now(hold_cycles, restart_traffic, flits);
  endtask

  // Asserted at the time of the call, for sweeps that place the reset
  // anywhere against both clocks
  task automatic pclk_reset_now(int hold_cycles, bit restart_traffic, int flits);
    pclk_rst_n = 0;
    pclk_reset_ns = $realtime;
    host.restart();
    expander.restart();
    host.decoy     = 1;
    expander.decoy = 1;
    sb.reset();
    tx_quiet = 1;
    repeat (hold_cycles) @(negedge pclk);
    #(period_ns / 4.0);
    pclk_rst_n = 1;
    pclk_release_ns = $realtime;
    repeat (SYNC_CYCLES - 1) @(negedge pclk);
    #(period_ns / 4.0);
    tx_quiet = 0;
    host.restart();
    expander.restart();
    host.decoy     = 0;
    expander.decoy = 0;
    if (restart_traffic) begin
      host.push_random(flits);
      expander.push_random(flits);
    end
  endtask

  task automatic test_reset_pclk();
    bit [31:0] value;
    bit [31:0] rdata;
    bit        error;
    bit        acked;
    bit        write;
    real       reset_ns;
    real       release_ns;
    real       ack_ns;
    bit [31:0] pattern;
    int        acks_before;

    reg_write_word(ADDR_SCRATCH, 32'h5555_AAAA);
    reg_write_word(ADDR_A_TIMEOUT, 32'h0123);

    // mid-flit on both egresses
    host.push_random(400);
    expander.push_random(400);
    cycles(150);
    while (!(host.rx_active && expander.rx_active && host.rx_beat >= 2 && host.rx_beat <= 5 &&
             expander.rx_beat >= 2 && expander.rx_beat <= 5))
      cycles(1);
    sb.measure[DIR_AB] = 1;
    sb.measure[DIR_BA] = 1;
    pclk_reset_pulse(12, 1, 40);
    fork
      begin
        @(negedge cfg_clk);
        reg_expect(ADDR_SCRATCH, 0, "SCRATCH in the first access after the pclk reset");
        reg_expect(ADDR_A_TIMEOUT, 32'h200, "A_REPLAY_TIMEOUT after the pclk reset");
      end
      drain(4000, "traffic after a pclk reset in mid-flit");
    join
    if (sb.latency_max[DIR_AB] > AB_LATENCY_LIMIT || sb.latency_max[DIR_BA] > BA_LATENCY_LIMIT)
      check_fail($sformatf("first flits after the pclk reset were late (%0d and %0d cycles): not taken in the first cycle",
                           sb.latency_max[DIR_AB], sb.latency_max[DIR_BA]));
    if (host.timer_replays != 0 || expander.timer_replays != 0)
      check_fail("partners had to replay after the pclk reset");
    sb.measure[DIR_AB] = 0;
    sb.measure[DIR_BA] = 0;

    // a pclk reset at each phase of a register access
    for (int step = 0; step < 22; step++) begin
      write   = (step % 2) == 0;
      pattern = 32'hC0DE_0000 + step;
      if (write)
        reg_write_word(ADDR_SCRATCH, 32'h1111_0000 + step);
      else
        reg_write_word(ADDR_SCRATCH, pattern);
      acks_before = reg_acks;
      reg_ack_rises.delete();
      fork
        reg_access(write, ADDR_SCRATCH, pattern, rdata, error, acked);
        begin
          @(posedge reg_req);
          #(step * 4.5 * period_ns);
          pclk_reset_pulse(40, 0, 0);
          reset_ns   = pclk_reset_ns;
          release_ns = pclk_release_ns;
        end
      join
      ack_ns = (reg_ack_rises.size() > 0) ? reg_ack_rises[0] : 0.0;
      if (!acked || reg_acks != acks_before + 1 || reg_ack_rises.size() != 1)
        check_fail($sformatf("pclk reset step %0d: %0d acknowledges for one access", step, reg_acks - acks_before));
      if (ack_ns > reset_ns && ack_ns < release_ns)
        check_fail($sformatf("pclk reset step %0d: reg_ack during the pclk reset", step));
      reg_read(ADDR_SCRATCH, value);
      if (ack_ns <= reset_ns) begin
        if (value != 0)
          check_fail($sformatf("pclk reset step %0d: access acknowledged before the reset, SCRATCH reads %08h after it",
                               step, value));
      end
      else if (ack_ns >= release_ns) begin
        if (write && value != pattern)
          check_fail($sformatf("pclk reset step %0d: write acknowledged after the reset did not take effect (%08h)", step, value));
        if (!write && (rdata != 0 || value != 0))
          check_fail($sformatf("pclk reset step %0d: read acknowledged after the reset returned %08h", step, rdata));
      end
    end

    // traffic and an access in the first cycle after a reset with quiet links
    pclk_reset_pulse(8, 1, 20);
    fork
      reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after the pclk reset");
      drain(3000, "traffic after a quiet pclk reset");
    join
  endtask

  // A pclk reset swept over one access, read and write, at two points of
  // every pclk cycle from reg_req to the end of the handshake. The points
  // lie 0.06 ns and 0.53 ns after the request's cfg_clk phase, one between
  // a cfg_clk edge and the next pclk edge and one after that pclk edge, so
  // every order of the reset against both clocks' rising edges is tried.
  localparam int  ACCESS_CYCLES     = 64;
  localparam real RESET_PHASE_NS[2] = '{0.06, 0.53};

  // An access acknowledged before the reset is undone by it. Any other
  // access gets no reg_ack while the reset is asserted and is done once
  // after it, so a write takes effect and a read returns the reset value.
  task automatic reset_access_sweep(int hold_cycles);
    bit        write;
    string     access;
    bit [31:0] held;
    bit [31:0] pattern;
    bit [31:0] rdata;
    bit [31:0] value;
    bit        error;
    bit        acked;
    real       reset_at_ns;
    real       reset_ns;
    real       release_ns;
    real       ack_ns;
    string     where;
    int        step = 0;
    int        acks_before = 0;
    int        acks_after = 0;

    for (int offset = 0; offset < ACCESS_CYCLES; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int kind = 0; kind < 2; kind++) begin
          write       = kind == 1;
          access      = write ? "write" : "read";
          held        = 32'hA5A5_0000 + step;
          pattern     = 32'h5A5A_0000 + step;
          reset_at_ns = offset * period_ns + RESET_PHASE_NS[phase];
          where       = $sformatf("pclk reset of %0d cycles, step %0d (%s, reset %.2f ns after reg_req)", hold_cycles,
                                  step, access, reset_at_ns);

          reg_write_word(ADDR_SCRATCH, held);
          reg_ack_rises.delete();
          fork
            reg_access(write, ADDR_SCRATCH, pattern, rdata, error, acked);
            begin
              @(posedge reg_req);
              #(reset_at_ns);
              pclk_reset_now(hold_cycles, 0, 0);
            end
          join
          reset_ns   = pclk_reset_ns;
          release_ns = pclk_release_ns;
          repeat (3) @(negedge cfg_clk);

          // one acknowledge
          if (!acked || reg_ack_rises.size() != 1) begin
            check_fail($sformatf("%s: %0d acknowledges for one access", where, reg_ack_rises.size()));
            step++;
            continue;
          end
          ack_ns = reg_ack_rises[0];
          reg_read(ADDR_SCRATCH, value);
          if (error)
            check_fail($sformatf("%s: reg_error on SCRATCH", where));

          // acknowledged before the reset
          if (ack_ns < reset_ns) begin
            acks_before++;
            if (!write && rdata != held)
              check_fail($sformatf("%s: read acknowledged before the reset returned %08h, expected %08h", where,
                                   rdata, held));
            if (value != 0)
              check_fail($sformatf("%s: access acknowledged before the reset, SCRATCH reads %08h after it",
                                   where, value));
          end

          // no acknowledge while the reset is asserted
          else if (ack_ns <= release_ns) begin
            check_fail($sformatf("%s: reg_ack %.2f ns after the reset was asserted, %.2f ns before it ended", where,
                                 ack_ns - reset_ns, release_ns - ack_ns));
          end

          // done once after the reset
          else begin
            acks_after++;
            if (write && value != pattern)
              check_fail($sformatf("%s: write acknowledged after the reset left SCRATCH at %08h, expected %08h",
                                   where, value, pattern));
            if (!write && (rdata != 0 || value != 0))
              check_fail($sformatf("%s: read acknowledged after the reset returned %08h, SCRATCH reads %08h", where,
                                   rdata, value));
          end
          step++;
        end
      end
    end
    $display("pclk reset of %0d cycles over an access: %0d steps, reg_ack before the reset %0d, after it %0d",
             hold_cycles, step, acks_before, acks_after);
  endtask

  // pclk resets shorter than one cfg_clk cycle in the brief run
  task automatic test_reset_pclk_access(bit brief);
    int holds [] = brief ? '{7, 1} : '{40};
    foreach (holds[k])
      reset_access_sweep(holds[k]);
  endtask

  task automatic cfg_reset_pulse(int hold_cycles);
    @(negedge cfg_clk);
    #(cfg_period_ns / 4.0);
    cfg_rst_n = 0;
    repeat (hold_cycles) @(negedge cfg_clk);
    #(cfg_period_ns / 4.0);
    cfg_rst_n = 1;
  endtask

  task automatic test_reset_cfg();
    bit [31:0] value;
    bit [31:0] again;
    bit [31:0] rdata;
    bit        error;
    bit        acked;
    bit [31:0] old_value;
    bit [31:0] pattern;

    reg_write_word(ADDR_A_TIMEOUT, 32'h0345);
    host.push_random(600);
    expander.push_random(600);
    cycles(100);

    for (int step = 0; step < 10; step++) begin
      old_value  = 32'h2222_0000 + step;
      pattern = 32'h3333_0000 + step;
      reg_write_word(ADDR_SCRATCH, old_value);
      fork
        reg_access(1, ADDR_SCRATCH, pattern, rdata, error, acked);
        begin
          @(posedge reg_req);
          #(step * 9.0);
          cfg_reset_pulse(3);
        end
      join
      // first cycle after the reset ends
      reg_expect(ADDR_ID, ID_VALUE, $sformatf("ID read in the first cycle after cfg reset step %0d", step));
      reg_read(ADDR_SCRATCH, value);
      reg_read(ADDR_SCRATCH, again);
      if ((value != old_value && value != pattern) || value != again)
        check_fail($sformatf("cfg reset step %0d: SCRATCH reads %08h then %08h, expected %08h or %08h", step,
                             value, again, old_value, pattern));
      if (acked && value != pattern)
        check_fail($sformatf("cfg reset step %0d: acknowledged write did not take effect", step));
    end

    // a request held through the cfg reset is taken after it, once
    reg_hold_in_reset = 1;
    fork
      reg_access(1, ADDR_SCRATCH, 32'h4444_4444, rdata, error, acked);
      begin
        #1.0;
        cfg_reset_pulse(4);
      end
    join
    reg_hold_in_reset = 0;
    if (!acked)
      check_fail("request held through the cfg reset was never acknowledged");
    reg_expect(ADDR_SCRATCH, 32'h4444_4444, "write held through the cfg reset");

    // the pclk side keeps its registers
    reg_expect(ADDR_A_TIMEOUT, 32'h0345, "A_REPLAY_TIMEOUT after cfg resets");
    drain(6000, "traffic across cfg resets");
    if (host.timer_replays != 0 || expander.timer_replays != 0 || host.naks_received != 0 ||
        expander.naks_received != 0)
      check_fail("cfg resets disturbed the streams");
  endtask

  // ------------------------------------------------------------------
  // Test: idle links
  // ------------------------------------------------------------------

  task automatic test_idle();
    longint first;
    int     beats_a;
    int     beats_b;

    host.push_random(60);
    expander.push_random(60);
    drain(3000, "traffic before idle");
    host.junk_when_idle     = 0;
    expander.junk_when_idle = 0;
    cycles(40);

    first   = cycle;
    beats_a = host.received_beats;
    beats_b = expander.received_beats;
    $display("FIGURE idle_begin_ns %0d", longint'($realtime));
    host.no_nop_allowed     = 1;
    expander.no_nop_allowed = 1;
    cycles(3000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (host.received_beats != beats_a || expander.received_beats != beats_b)
      check_fail($sformatf("idle links: the block sent %0d beats on port A and %0d on port B",
                           host.received_beats - beats_a, expander.received_beats - beats_b));
    host.no_nop_allowed     = 0;
    expander.no_nop_allowed = 0;

    // an ack left pending at the end of traffic goes out in one NOP
    host.ack_delay = 100;
    host.push_random(3);
    drain(2000, "traffic with a late ack");
    cycles(400);
    beats_b = expander.received_beats;
    cycles(600);
    if (expander.received_beats != beats_b)
      check_fail("port B kept sending after its last ack");

    scan_capture();
  endtask

  // ------------------------------------------------------------------
  // Split flits
  // ------------------------------------------------------------------

  // A B flit with a random body and a 64-byte line in slots 4 to 7, whose
  // last four bytes lie in B bytes 124 to 127
  function automatic flit_t line_body();
    flit_t body = random_body(0);
    for (int j = 64; j < 128; j++)
      body[8*j +: 8] = 8'(j);
    body[8*2 +: 8]   = 8'hA1;
    body[8*240 +: 8] = 8'hC2;
    body[8*241 +: 8] = 8'hC3;
    return body;
  endfunction

  task automatic test_split_line();
    flit_t    body = line_body();
    bit [5:0] first = host.expected_seq;
    int       received = host.received_payload;

    expander.push(body);
    drain(2000, "split line");
    if (host.received_payload - received != 2) begin
      check_fail($sformatf("split line: port A carried %0d payload flits for one split B flit, expected 2",
                           host.received_payload - received));
      if (host.received_payload - received < 1)
        return;
    end
    void'(check_a_slots("split line, first A flit", host.rx_history[first], split_first(body)));
    if (host.received_payload - received >= 2)
      void'(check_a_slots("split line, second A flit", host.rx_history[first + 6'd1], split_second(body)));
    reg_expect(ADDR_B_FORMAT, 0, "B_FORMAT_ERRORS after a split flit");
    reg_expect(ADDR_B_CORRECTED, 0, "B_CORRECTED after a split flit");
  endtask

  // Slot 7 bytes 12-15 of a random B flit, each zero or not at random,
  // with at least one non-zero
  function automatic flit_t split_body();
    flit_t body = random_body(0);
    for (int j = 124; j < 128; j++)
      if ($urandom_range(1, 0))
        body[8*j +: 8] = 8'($urandom_range(255, 1));
    if (body[8*124 +: 32] == 0)
      body[8*$urandom_range(127, 124) +: 8] = 8'($urandom_range(255, 1));
    return body;
  endfunction

  function automatic longint nth_payload_beat0(flit_note_t log [$], int n);
    foreach (log[k])
      if (log[k].kind == TYPE_PAYLOAD) begin
        if (n == 0)
          return log[k].beat0;
        n--;
      end
    return -1;
  endfunction

  function automatic int count_kind_between(flit_note_t log [$], bit [1:0] kind, longint first, longint last);
    int n = 0;
    foreach (log[k])
      if (log[k].kind == kind && log[k].beat0 > first && log[k].beat0 < last)
        n++;
    return n;
  endfunction

  // Port A beats of payload flits that begin in [first, last)
  function automatic longint payload_beats(flit_note_t log [$], longint first, longint last);
    longint n = 0;
    foreach (log[k])
      if (log[k].kind == TYPE_PAYLOAD && !log[k].lost && log[k].beat0 >= first && log[k].beat0 < last)
        n += 8;
    return n;
  endfunction

  // Beats of B flits that the block took, by the beat 0 of the sending taken
  function automatic longint accepted_beats(longint first, longint last);
    longint n = 0;
    foreach (sb.accepted_beat0[k])
      if (sb.accepted_beat0[k] >= first && sb.accepted_beat0[k] < last)
        n += 8;
    return n;
  endfunction

  // ------------------------------------------------------------------
  // Test: moved slots with only NOP flits behind them
  // ------------------------------------------------------------------

  task automatic test_split_strand();
    flit_t    body = split_body();
    bit [5:0] first;
    longint   first_start;
    longint   second_start;
    longint   window_first;
    int       nops_after;
    int       waited = 0;

    host.expect_clean     = 1;
    expander.expect_clean = 1;
    host.stall_max        = 0;
    sb.clear_part_latency();

    // port A at full rate, port B quiet apart from its ack NOPs
    host.push_random(150);
    cycles(200);
    host.rx_log.delete();
    first = host.expected_seq;
    window_first = cycle + 100;
    expander.count_from = window_first;
    expander.count_to   = window_first + 600;
    expander.push(body);
    expander.nop_at     = cycle + 4;
    expander.nop_period = 8;
    expander.nop_until  = cycle + 800;
    while (count_seq(host.rx_log, first + 6'd1) == 0 && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(600);
    drain(3000, "split flit with NOP flits behind it");
    expander.nop_at = -1;

    first_start  = first_beat0(host.rx_log, first);
    second_start = first_beat0(host.rx_log, first + 6'd1);
    nops_after   = count_kind_between(host.rx_log, TYPE_NOP, second_start, cycle);
    $display("split strand: first A flit %0d cycles, moved slots %0d cycles after B beat 0, %0d port A NOPs after them",
             sb.part_latency_max[SPLIT_FIRST], sb.part_latency_max[SPLIT_SECOND], nops_after);
    if (first_start < 0 || second_start < 0) begin
      check_fail("split strand: the two A flits of the split flit did not both reach port A");
      return;
    end
    if (sb.part_latency_count[SPLIT_SECOND] != 1 || sb.part_latency_max[SPLIT_SECOND] > MOVED_LATENCY)
      check_fail($sformatf("split strand: the moved slots reached port A %0d cycles after B beat 0, bound %0d",
                           sb.part_latency_max[SPLIT_SECOND], MOVED_LATENCY));
    if (sb.part_latency_max[SPLIT_FIRST] > BA_LATENCY_LIMIT)
      check_fail($sformatf("split strand: first A flit %0d cycles after B beat 0, limit %0d",
                           sb.part_latency_max[SPLIT_FIRST], BA_LATENCY_LIMIT));
    if (count_kind_between(host.rx_log, TYPE_NOP, first_start, second_start) != 0)
      check_fail("split strand: port A sent a NOP between the two A flits of the split flit");
    if (nops_after == 0)
      check_fail("split strand: port A sent no NOP with its acks after the split flit");
    if (host.stall_max != 0)
      check_fail($sformatf("split strand: the port A partner waited %0d cycles on a full window", host.stall_max));
    if (expander.counted_beats * 1000 / 600 < 1000)
      check_fail($sformatf("split strand: A to B throughput %0d beats per 1000 cycles", expander.counted_beats * 1000 / 600));
  endtask

  // ------------------------------------------------------------------
  // Test: corrected bytes in the slots that move
  // ------------------------------------------------------------------

  // One correctable byte in each moved slot (B slot 7, slots 8 to 14 and
  // the credit field), three to a flit in three interleaves. Each split
  // flit is followed at once by a flit with a correction of its own, whose
  // verdict comes while the second A flit is being built. Then flits in
  // which the correction makes or unmakes the split.
  task automatic test_split_fix();
    int       region_first [9] = '{112, 128, 144, 160, 176, 192, 208, 224, 240};
    int       region_size [9]  = '{16, 16, 16, 16, 16, 16, 16, 16, 2};
    int       region;
    int       first;
    int       count;
    int       location;
    bit [5:0] s;
    int       flits = 0;
    int       corrected = 0;
    int       a_flits = 0;
    int       received = host.received_payload;
    inject_t  e;
    flit_t    body;

    for (int round = 1; round <= 2; round++) begin
      for (int group = 0; group < 3; group++) begin
        s = expander.next_seq + 6'(expander.queue.size());
        e = error_at(s, 0, 0);
        e.count = 0;
        for (int k = 0; k < 3; k++) begin
          region = 3 * group + k;
          first  = (round == 1 && region == 0) ? 124 : region_first[region];
          count  = (round == 1 && region == 0) ? 4 : region_size[region];
          do
            location = first + $urandom_range(count - 1, 0);
          while (location % 3 != (region + round) % 3);
          e.location[e.count] = location;
          e.value[e.count]    = 8'($urandom_range(255, 1));
          e.count++;
        end
        expander.inject(e);
        expander.push(split_body());
        expander.inject(error_at(s + 6'd1, $urandom_range(241, 2), 8'($urandom_range(255, 1))));
        expander.push_random(1);
        flits     += 2;
        corrected += 2;
        a_flits   += 3;

        // two split flits in a row leave a lag of 16 cycles, well within staging
        if (group % 2 == 1)
          drain(2000, "corrected bytes in moved slots");
      end
    end
    drain(2000, "corrected bytes in moved slots");
    s = expander.next_seq;

    // the split is made by the correction: byte 126, then byte 127 with a
    // byte of slot 12 in another interleave
    body = random_body(0);
    body[8*126 +: 8] = 8'h5A;
    expander.inject(error_at(s, 126, 8'h5A));
    expander.push(body);
    body = random_body(0);
    body[8*127 +: 8] = 8'h01;
    e = error_at(s + 6'd1, 127, 8'h01);
    e.count       = 2;
    e.location[1] = 194;
    e.value[1]    = 8'hE7;
    expander.inject(e);
    expander.push(body);

    // the split is undone by the correction: byte 125, then byte 124 with a
    // byte of the credit field in another interleave
    expander.inject(error_at(s + 6'd2, 125, 8'h81));
    expander.push_random(1);
    e = error_at(s + 6'd3, 124, 8'h10);
    e.count       = 2;
    e.location[1] = 240;
    e.value[1]    = 8'h4B;
    expander.inject(e);
    expander.push_random(1);
    flits     += 4;
    corrected += 4;
    a_flits   += 6;

    drain(4000, "corrections that make or unmake a split");
    if (host.received_payload - received != a_flits)
      check_fail($sformatf("split fix: port A carried %0d payload flits for %0d B flits, expected %0d",
                           host.received_payload - received, flits, a_flits));
    reg_expect(ADDR_B_CORRECTED, corrected, "B_CORRECTED after corrected split flits");
    reg_expect(ADDR_B_CRC, 0, "B_CRC_ERRORS after corrected split flits");
    reg_expect(ADDR_B_FORMAT, 0, "B_FORMAT_ERRORS after corrected split flits");
  endtask

  // ------------------------------------------------------------------
  // Test: one split flit in a full-rate burst
  // ------------------------------------------------------------------

  task automatic test_split_burst();
    int       ahead = 16;
    int       behind = 150;
    int       later = 20;
    longint   window_first;
    longint   window_last;
    longint   b_rate;
    longint   a_rate;
    longint   latency;
    longint   behind_max = 0;
    int       sent;
    int       waited = 0;

    host.ack_delay        = A_ACK_WINDOW - 7;
    expander.ack_delay    = B_ACK_WINDOW - 7;
    host.expect_clean     = 1;
    expander.expect_clean = 1;
    host.push_random(ahead + behind + later + 16);
    expander.push_random(ahead);
    expander.push(split_body());
    expander.push_random(behind + later);

    // one gap of eight cycles after the last flit behind the split flit
    while (expander.sent_new < ahead + 1 + behind && waited < 4000) begin
      cycles(1);
      waited++;
    end
    expander.next_gap = 8;
    drain(6000, "split flit in a full-rate burst");

    // rates from the ninth B flit to the end of the last flit before the gap
    window_first = nth_payload_beat0(expander.tx_log, 8);
    window_last  = nth_payload_beat0(expander.tx_log, ahead + behind) + 8;
    b_rate = accepted_beats(window_first, window_last) * 1000 / (window_last - window_first);
    a_rate = payload_beats(host.rx_log, window_first + BA_LATENCY, window_last + BA_LATENCY) * 1000 /
             (window_last - window_first);

    // latency of each flit in B order
    if (sb.latency_log.size() != ahead + 2 + behind + later)
      check_fail($sformatf("split burst: %0d port A flits measured, expected %0d", sb.latency_log.size(),
                           ahead + 2 + behind + later));
    foreach (sb.latency_log[k]) begin
      latency = sb.latency_log[k].latency;
      if (k < ahead && latency != BA_LATENCY)
        check_fail($sformatf("split burst: flit %0d ahead of the split flit took %0d cycles, expected %0d", k,
                             latency, BA_LATENCY));
      else if (k == ahead && (sb.latency_log[k].part != SPLIT_FIRST || latency != BA_LATENCY))
        check_fail($sformatf("split burst: first A flit of the split flit took %0d cycles, expected %0d",
                             latency, BA_LATENCY));
      else if (k == ahead + 1 && (sb.latency_log[k].part != SPLIT_SECOND || latency != MOVED_LATENCY))
        check_fail($sformatf("split burst: moved slots took %0d cycles, expected %0d", latency, MOVED_LATENCY));
      else if (k > ahead + 1 && k < ahead + 2 + behind) begin
        if (latency > behind_max)
          behind_max = latency;
        if (latency != BA_LATENCY + SPLIT_LAG)
          check_fail($sformatf("split burst: flit %0d behind the split flit took %0d cycles, expected %0d",
                               k - ahead - 1, latency, BA_LATENCY + SPLIT_LAG));
      end
      else if (k >= ahead + 2 + behind && latency != BA_LATENCY)
        check_fail($sformatf("split burst: flit %0d after the gap of eight cycles took %0d cycles, expected %0d (lag cleared)",
                             k - ahead - 2 - behind, latency, BA_LATENCY));
    end

    $display("FIGURE split_b_beats_per_kcycle %0d", b_rate);
    $display("FIGURE split_a_beats_per_kcycle %0d", a_rate);
    $display("FIGURE split_first_latency_cycles %0d", sb.part_latency_max[SPLIT_FIRST]);
    $display("FIGURE split_moved_latency_cycles %0d", sb.part_latency_max[SPLIT_SECOND]);
    $display("FIGURE split_behind_latency_cycles %0d", behind_max);
    if (b_rate < 1000)
      check_fail($sformatf("split burst: port B took %0d beats per 1000 cycles, expected 1000", b_rate));
    if (a_rate < 1000)
      check_fail($sformatf("split burst: port A sent %0d beats per 1000 cycles, expected 1000", a_rate));

    // two gaps of four cycles clear the lag in two steps
    sb.latency_log.delete();
    sent = expander.sent_new;
    expander.push(split_body());
    expander.push_random(15);
    for (int step = 1; step <= 2; step++) begin
      waited = 0;
      while (expander.sent_new < sent + 1 + 5 * step && waited < 2000) begin
        cycles(1);
        waited++;
      end
      expander.next_gap = 4;
    end
    drain(3000, "split flit with gaps of four cycles behind it");
    if (sb.latency_log.size() != 17)
      check_fail($sformatf("split burst: %0d port A flits measured with gaps of four cycles, expected 17",
                           sb.latency_log.size()));
    foreach (sb.latency_log[k]) begin
      latency = (k == 0) ? BA_LATENCY : (k == 1) ? MOVED_LATENCY : BA_LATENCY + SPLIT_LAG - 4 * ((k - 2) / 5);
      if (sb.latency_log[k].latency != latency)
        check_fail($sformatf("split burst: port A flit %0d after a split flit and gaps of four cycles took %0d cycles, expected %0d",
                             k, sb.latency_log[k].latency, latency));
    end
  endtask

  // ------------------------------------------------------------------
  // Test: every B flit split
  // ------------------------------------------------------------------

  task automatic test_split_all();
    longint    window_first;
    longint    window_last;
    longint    ab_rate;
    longint    b_rate;
    longint    a_rate;
    bit [31:0] value;

    host.ack_delay     = A_ACK_WINDOW - 7;
    expander.ack_delay = B_ACK_WINDOW - 7;
    host.expect_clean  = 1;
    window_first = cycle + 400;
    window_last  = window_first + 2400;
    expander.count_from = window_first;
    expander.count_to   = window_last;
    host.count_from     = window_first;
    host.count_to       = window_last;
    host.push_random(400);
    for (int k = 0; k < 240; k++)
      expander.push(split_body());
    drain(12000, "every B flit split");

    ab_rate = expander.counted_beats * 1000 / (window_last - window_first);
    a_rate  = host.counted_beats * 1000 / (window_last - window_first);
    b_rate  = accepted_beats(window_first, window_last) * 1000 / (window_last - window_first);
    $display("FIGURE split_all_b_beats_per_kcycle %0d", b_rate);
    $display("split all: A to B %0d beats per 1000 cycles, port A sent %0d, %0d split flits", ab_rate, a_rate,
             sb.split_flits);
    if (ab_rate < 1000)
      check_fail($sformatf("split all: A to B throughput %0d beats per 1000 cycles, target 1000", ab_rate));
    if (sb.split_flits != 240)
      check_fail($sformatf("split all: %0d split flits sent, expected 240", sb.split_flits));
    reg_read(ADDR_B_OVERFLOWS, value);
    if (value == 0)
      check_fail("split all: B_OVERFLOWS did not count although port A carries half of port B's rate");
    reg_expect(ADDR_B_CRC, 0, "B_CRC_ERRORS with every B flit split");
    reg_expect(ADDR_B_FORMAT, 0, "B_FORMAT_ERRORS with every B flit split");
  endtask

  // ------------------------------------------------------------------
  // Test: errors around a split flit
  // ------------------------------------------------------------------

  // The first A flit of the next split flit has begun on port A
  task automatic wait_split_first(bit [5:0] seq, string what);
    int waited = 0;
    while (!(host.rx_active && host.rx_beat >= 1 && host.rx_flit[8:3] == seq && host.rx_payload)) begin
      cycles(1);
      if (++waited > 1000) begin
        check_fail($sformatf("%s: the first A flit (seq %0d) never began", what, seq));
        return;
      end
    end
  endtask

  task automatic test_split_errors();
    bit [5:0]  s;
    bit [5:0]  a;
    bit [31:0] crc_before;
    bit [31:0] replays_before;
    int        received;
    int        naks_before;
    int        waited;
    inject_t   e;

    // a later B flit fails its CRC while the second A flit waits
    sb.clear_part_latency();
    reg_read(ADDR_B_CRC, crc_before);
    naks_before = expander.naks_received;
    s = expander.next_seq;
    expander.push_random(2);
    expander.push(split_body());
    expander.inject(double_error(s + 6'd3, 2, 241, -1, 0));
    expander.push_random(4);
    drain(3000, "B CRC failure behind a split flit");
    reg_expect(ADDR_B_CRC, crc_before + 1, "B_CRC_ERRORS after a failure behind a split flit");
    if (expander.naks_received - naks_before != 1)
      check_fail($sformatf("split errors: %0d NAKs for one B flit lost behind a split flit", expander.naks_received - naks_before));
    if (sb.part_latency_max[SPLIT_FIRST] != BA_LATENCY || sb.part_latency_max[SPLIT_SECOND] != MOVED_LATENCY)
      check_fail($sformatf("split errors: with a CRC failure behind it the split flit took %0d and %0d cycles, expected %0d and %0d",
                           sb.part_latency_max[SPLIT_FIRST], sb.part_latency_max[SPLIT_SECOND], BA_LATENCY,
                           MOVED_LATENCY));

    // a port A NAK while the second A flit waits on a full retry buffer: the
    // first A flit is the 32nd unacknowledged, and the partner NAKs it
    reg_read(ADDR_A_REPLAYS, replays_before);
    a = host.expected_seq;
    host.rx_log.delete();
    host.ack_hold_until = cycle + 100000;
    expander.push_random(31);
    expander.push(split_body());
    expander.push_random(2);
    waited = 0;
    while (host.expected_seq != a + 6'd31 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    host.nak_requests = 1;
    waited = 0;
    while (count_seq(host.rx_log, a + 6'd32) == 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    host.ack_hold_until = 0;
    drain(4000, "port A NAK while the second A flit waits");
    if (count_seq(host.rx_log, a + 6'd31) != 2 || count_seq(host.rx_log, a + 6'd32) != 1)
      check_fail($sformatf("split errors: A seq %0d sent %0d times and seq %0d %0d times, expected the NAKed first A flit twice and the second once",
                           a + 6'd31, count_seq(host.rx_log, a + 6'd31), a + 6'd32, count_seq(host.rx_log, a + 6'd32)));
    else if (first_beat0(host.rx_log, a + 6'd32) < last_beat0(host.rx_log, a + 6'd31))
      check_fail("split errors: the second A flit left ahead of the replay of the first");
    reg_expect(ADDR_A_REPLAYS, replays_before + 1, "A_REPLAYS after a NAK between the two A flits");

    // a pclk reset while the second A flit waits
    for (int phase = 0; phase < 8; phase++) begin
      a = host.expected_seq;
      expander.push(split_body());
      expander.push_random(2);
      wait_split_first(a, "pclk reset during a split flit");
      cycles(phase);
      pclk_reset_pulse(10, 0, 0);
      received = host.received_payload;
      expander.push(split_body());
      expander.push_random(3);
      host.push_random(3);
      drain(3000, $sformatf("traffic after a pclk reset %0d cycles into a split flit", phase));
      if (host.received_payload - received != 5)
        check_fail($sformatf("split errors: after a pclk reset %0d cycles into a split flit, port A carried %0d flits, expected 5",
                             phase, host.received_payload - received));
    end

    // the split flit is lost: uncorrectable, a false correction that the
    // CRC rejects, and cut short by the next rx_start after four beats
    for (int trial = 0; trial < 3; trial++) begin
      reg_read(ADDR_B_CRC, crc_before);
      received = host.received_payload;
      s = expander.next_seq;
      expander.push_random(1);
      expander.push(split_body());
      if (trial == 0) begin
        expander.inject(double_error(s + 6'd1, 2, 241, -1, 0));
      end
      else if (trial == 1) begin
        expander.inject(double_error(s + 6'd1, 2, 241, 2, 249));
      end
      else begin
        e = error_at(s + 6'd1, 0, 0);
        e.count     = 0;
        e.cut_after = 4;
        expander.inject(e);
      end
      expander.push_random(2);
      drain(3000, $sformatf("split flit lost, trial %0d", trial));
      reg_expect(ADDR_B_CRC, crc_before + 1, $sformatf("B_CRC_ERRORS after a lost split flit, trial %0d", trial));
      if (host.received_payload - received != 5)
        check_fail($sformatf("split errors: a lost split flit and its replay gave %0d port A flits, expected 5 (trial %0d)",
                             host.received_payload - received, trial));
    end
    reg_expect(ADDR_B_FORMAT, 0, "B_FORMAT_ERRORS after errors around split flits");
  endtask

  // ------------------------------------------------------------------
  // Test: port A stalled during a split flit
  // ------------------------------------------------------------------

  // Port A stops taking beats at each beat of a split flit's two A flits
  // while port B sends at full rate. The slot must stay in use until the
  // second A flit's last row has been read, so a B flit that arrives
  // meanwhile finds staging full and its rows are not overwritten.
  task automatic test_split_stall();
    bit [31:0] overflows_before;
    bit [31:0] overflows_after;
    bit [5:0]  a;

    for (int phase = 0; phase < 18; phase++) begin
      reg_read(ADDR_B_OVERFLOWS, overflows_before);
      a = host.expected_seq + 6'd3;
      expander.push_random(3);
      expander.push(split_body());
      expander.push_random(24);
      wait_split_first(a, "port A stall in a split flit");
      cycles(phase);
      host.ready_off = 1;
      cycles(120);
      host.ready_off = 0;
      drain(4000, $sformatf("port A stalled %0d cycles into a split flit", phase));
      reg_read(ADDR_B_OVERFLOWS, overflows_after);
      if (overflows_after == overflows_before)
        check_fail($sformatf("port A stalled %0d cycles into a split flit: B to A staging never filled", phase));
    end
  endtask

  // ------------------------------------------------------------------
  // Test: random mix
  // ------------------------------------------------------------------

  // A random error for one flit: one correctable byte, up to three in
  // separate interleaves, or two in one interleave. Header bytes are left
  // alone, since a raw NOP type costs the flit its slot.
  function automatic bit random_error(bit [5:0] seq, bit layout_a, output inject_t e);
    int draw = $urandom_range(99, 0);
    e = error_at(seq, 0, 0);
    e.count = 0;
    if (draw < 55)
      return 0;
    if (draw < 92) begin
      for (int i = 0; i < 3; i++)
        if (i == 0 || draw >= 80) begin
          e.location[e.count] = 3 * $urandom_range(82, 1) + i;
          e.value[e.count]    = 8'($urandom_range(255, 1));
          e.count++;
        end
      return 1;
    end
    e = layout_a ? double_error(seq, 2, 243, -1, 0) : double_error(seq, 2, 241, -1, 0);
    return 1;
  endfunction

  task automatic test_split_random();
    inject_t e;
    int      splits = 0;

    host.timeout     = 400;
    expander.timeout = 400;
    for (int segment = 0; segment < 6; segment++) begin
      expander.gap        = (segment % 3 == 2) ? $urandom_range(8, 0) : 0;
      host.ready_rate     = (segment == 4) ? 2 : 1;
      expander.ready_rate = (segment == 5) ? 2 : 1;
      for (int k = 0; k < 40; k++) begin
        if (random_error(host.next_seq + 6'(host.queue.size()), 1, e))
          host.inject(e);
        host.push_random(1);
        if (random_error(expander.next_seq + 6'(expander.queue.size()), 0, e))
          expander.inject(e);
        if ($urandom_range(99, 0) < 40) begin
          expander.push(split_body());
          splits++;
        end
        else begin
          expander.push_random(1);
        end
      end
      drain(8000, $sformatf("random mix, segment %0d", segment));
    end
    host.ready_rate     = 1;
    expander.ready_rate = 1;
    expander.gap        = 0;
    $display("split random: %0d split flits among %0d B flits, %0d delivered whole or split", splits,
             expander.sent_new, sb.delivered[DIR_BA]);
    if (sb.delivered[DIR_BA] != 240)
      check_fail($sformatf("split random: %0d B flits delivered, expected 240", sb.delivered[DIR_BA]));
    reg_expect(ADDR_B_FORMAT, 0, "B_FORMAT_ERRORS after the random mix");
  endtask

  // ------------------------------------------------------------------
  // Directed tests from the protocol models
  // ------------------------------------------------------------------

  function automatic int count_seq(flit_note_t log [$], bit [5:0] seq);
    int n = 0;
    foreach (log[k])
      if (log[k].kind == TYPE_PAYLOAD && log[k].seq == seq)
        n++;
    return n;
  endfunction

  function automatic longint first_beat0(flit_note_t log [$], bit [5:0] seq);
    foreach (log[k])
      if (log[k].kind == TYPE_PAYLOAD && log[k].seq == seq)
        return log[k].beat0;
    return -1;
  endfunction

  function automatic longint last_beat0(flit_note_t log [$], bit [5:0] seq);
    longint found = -1;
    foreach (log[k])
      if (log[k].kind == TYPE_PAYLOAD && log[k].seq == seq)
        found = log[k].beat0;
    return found;
  endfunction

  function automatic longint second_beat0(flit_note_t log [$], bit [5:0] seq);
    int n = 0;
    foreach (log[k])
      if (log[k].kind == TYPE_PAYLOAD && log[k].seq == seq) begin
        n++;
        if (n == 2)
          return log[k].beat0;
      end
    return -1;
  endfunction

  // Lost acknowledgement: the one NOP that carries the block's ack is hit
  // on the wire while the reverse direction is quiet, and the partner's
  // timer resends the flit.
  task automatic lost_ack(flc_partner p);
    string      port = (p.port == PORT_A) ? "A" : "B";
    int         d = p.direction_out;
    bit [15:0]  seq_address = (p.port == PORT_A) ? ADDR_A_SEQ : ADDR_B_SEQ;
    bit [15:0]  replays_address = (p.port == PORT_A) ? ADDR_A_REPLAYS : ADDR_B_REPLAYS;
    bit [31:0]  seq_errors;
    bit [31:0]  replays;
    int         delivered_before = sb.delivered[d];
    int         timer_before = p.timer_replays;
    int         waited = 0;
    longint     duplicate_last = -1;
    bit [5:0]   duplicate_seq;
    bit         answered = 0;

    reg_read(seq_address, seq_errors);
    reg_read(replays_address, replays);
    p.timeout      = 120;
    p.corrupt_nops = 1;
    p.tx_log.delete();
    p.rx_log.delete();
    p.push_random(1);
    cycles(2);
    while (p.unacked() != 0 || p.tx_busy) begin
      cycles(1);
      if (++waited > 1000) begin
        check_fail($sformatf("lost ack on port %s: the partner's retry buffer did not empty", port));
        break;
      end
    end
    drain(2000, {"lost ack on port ", port});

    if (p.corrupt_nops != 0)
      check_fail($sformatf("lost ack on port %s: no NOP carried the ack of the first flit", port));
    if (p.timer_replays - timer_before != 1)
      check_fail($sformatf("lost ack on port %s: the partner's timer replayed %0d times, expected once", port,
                           p.timer_replays - timer_before));
    foreach (p.tx_log[k])
      if (p.tx_log[k].replayed) begin
        duplicate_last = p.tx_log[k].last;
        duplicate_seq  = p.tx_log[k].seq;
      end
    foreach (p.rx_log[k])
      if (!answered && duplicate_last >= 0 && p.rx_log[k].beat0 > duplicate_last && !p.rx_log[k].lost) begin
        answered = 1;
        if (p.rx_log[k].kind != TYPE_NOP || p.rx_log[k].ack != duplicate_seq + 6'd1)
          check_fail($sformatf("lost ack on port %s: the answer to the duplicate is type %0d with ack %0d, expected a NOP with ack %0d",
                               port, p.rx_log[k].kind, p.rx_log[k].ack, duplicate_seq + 6'd1));
        if (p.rx_log[k].beat0 - duplicate_last > 8)
          check_fail($sformatf("lost ack on port %s: the NOP with the ack began %0d cycles after the duplicate's last beat, limit 8",
                               port, p.rx_log[k].beat0 - duplicate_last));
      end
    if (duplicate_last < 0 || !answered)
      check_fail($sformatf("lost ack on port %s: no duplicate was sent or it was never answered", port));
    if (sb.delivered[d] - delivered_before != 1)
      check_fail($sformatf("lost ack on port %s: the other port carried %0d flits for one", port,
                           sb.delivered[d] - delivered_before));
    reg_expect(seq_address, seq_errors, {"SEQ_ERRORS after a duplicate on port ", port});
    reg_expect(replays_address, replays, {"REPLAYS after a NAK with nothing unacknowledged on port ", port});
    p.timeout = 600;
  endtask

  // Stale acks: the partner loses a flit without a NAK and then sends NOPs
  // whose ack frees nothing. The replay must leave as many cycles after the
  // last ack that freed a flit as it does without the NOPs.
  task automatic stale_acks(flc_partner p);
    flc_partner source = (p.port == PORT_A) ? expander : host;
    string      port = (p.port == PORT_A) ? "A" : "B";
    bit [15:0]  timeout_address = (p.port == PORT_A) ? ADDR_A_TIMEOUT : ADDR_B_TIMEOUT;
    bit [15:0]  timeouts_address = (p.port == PORT_A) ? ADDR_A_TIMEOUTS : ADDR_B_TIMEOUTS;
    bit [31:0]  timeouts_before;
    bit [5:0]   s;
    longint     freed_at;
    longint     offset [2];
    int         received;
    int         waited;

    reg_write_word(timeout_address, 32'd150);
    for (int trial = 0; trial < 2; trial++) begin
      reg_read(timeouts_address, timeouts_before);
      s = p.expected_seq;
      p.rx_log.delete();
      p.tx_log.delete();
      received = p.received_payload;
      source.push_random(2);

      // the first flit is taken and acked in a NOP, the second is lost
      waited = 0;
      while (p.received_payload == received && waited < 400) begin
        cycles(1);
        waited++;
      end
      p.drop_requests = 1;
      freed_at = -1;
      waited   = 0;
      while (freed_at < 0 && waited < 400) begin
        cycles(1);
        waited++;
        foreach (p.tx_log[k])
          if (freed_at < 0 && p.tx_log[k].kind == TYPE_NOP && p.tx_log[k].ack == s + 6'd1)
            freed_at = p.tx_log[k].beat0;
      end
      if (trial == 1) begin
        p.nop_at     = freed_at + 20;
        p.nop_period = 25;
        p.nop_until  = freed_at + 400;
      end

      waited = 0;
      while (count_seq(p.rx_log, s + 6'd1) < 2 && waited < 2000) begin
        cycles(1);
        waited++;
      end
      p.nop_at     = -1;
      p.nop_period = 0;
      p.nop_until  = -1;
      offset[trial] = second_beat0(p.rx_log, s + 6'd1) - freed_at;
      drain(2000, $sformatf("stale acks on port %s, trial %0d", port, trial));
      if (freed_at < 0 || count_seq(p.rx_log, s + 6'd1) < 2)
        check_fail($sformatf("stale acks on port %s, trial %0d: no ack NOP or no replay of seq %0d", port, trial, s + 6'd1));
      reg_expect(timeouts_address, timeouts_before + 1, $sformatf("TIMEOUTS on port %s after stale acks, trial %0d", port, trial));
    end
    $display("stale acks on port %s: replay %0d cycles after the freeing ack, %0d with stale NOPs", port, offset[0],
             offset[1]);
    if (offset[0] < 150 || offset[0] > 150 + 40)
      check_fail($sformatf("stale acks on port %s: replay %0d cycles after the freeing ack with a timeout of 150",
                           port, offset[0]));
    if (offset[1] != offset[0])
      check_fail($sformatf("stale acks on port %s: NOPs that free nothing moved the replay from %0d to %0d cycles after the freeing ack",
                           port, offset[0], offset[1]));
    reg_write_word(timeout_address, 32'h200);
  endtask

  // Replay behind the ack: the ack for s+2 is used while the timer replay of
  // s is leaving. The port B read runs 4 cycles ahead of the pins and a B
  // header is used in its cycle 10, so a NOP that begins 10 - lead cycles
  // before the replay's beat 0 is used lead cycles before that beat.
  task automatic replay_behind_ack();
    int        leads [4] = '{0, 2, 0, -2};
    longint    replay_offset = 0;
    longint    sent_beat0;
    bit [5:0]  s;
    bit [31:0] replays_before;
    bit [31:0] timeouts_before;
    bit [31:0] status;
    int        waited;

    reg_read(ADDR_B_REPLAYS, replays_before);
    reg_read(ADDR_B_TIMEOUTS, timeouts_before);
    reg_write_word(ADDR_B_TIMEOUT, 32'd60);
    expander.ack_delay = 0;

    for (int trial = 0; trial < 4; trial++) begin
      s = expander.expected_seq;
      expander.ack_hold_until = cycle + 100000;
      expander.rx_log.delete();
      host.push_random(2);
      waited = 0;
      while (count_seq(expander.rx_log, s) == 0) begin
        cycles(1);
        if (++waited > 400)
          break;
      end
      sent_beat0 = first_beat0(expander.rx_log, s);
      if (trial == 0) begin
        // the replay's place with the ack held back
        waited = 0;
        while (count_seq(expander.rx_log, s) < 2) begin
          cycles(1);
          if (++waited > 400)
            break;
        end
        replay_offset = last_beat0(expander.rx_log, s) - sent_beat0;
        expander.ack_hold_until = 0;
      end
      else begin
        expander.ack_hold_until = sent_beat0 + replay_offset - 10 + leads[trial];
      end
      drain(2000, $sformatf("replay behind the ack, trial %0d", trial));
      if (count_seq(expander.rx_log, s) != 2)
        check_fail($sformatf("replay behind the ack, trial %0d: seq %0d was sent %0d times, expected twice",
                             trial, s, count_seq(expander.rx_log, s)));
      if (trial > 0 && count_seq(expander.rx_log, s + 6'd1) != 1)
        check_fail($sformatf("replay behind the ack, ack used %0d cycles before the replay's beat 0: seq %0d was sent %0d times",
                             leads[trial], s + 6'd1, count_seq(expander.rx_log, s + 6'd1)));
      reg_read(ADDR_B_STATUS, status);
      if (status[6:0] != 0)
        check_fail($sformatf("replay behind the ack, trial %0d: B_STATUS reads %08h", trial, status));
    end
    $display("replay behind the ack: timer replay beat 0 is %0d cycles after the first sending", replay_offset);
    reg_expect(ADDR_B_REPLAYS, replays_before + 4, "B_REPLAYS after four timer replays");
    reg_expect(ADDR_B_TIMEOUTS, timeouts_before + 4, "B_TIMEOUTS after four timer replays");
    expander.ack_hold_until = -1;
    reg_write_word(ADDR_B_TIMEOUT, 32'h200);
  endtask

  // Both windows full: the port B partner acks only in payload flits, so
  // once the block's port B window is full only a NOP from the block can
  // free the partner's window, and only the partner's payload flits can
  // free the block's.
  task automatic full_windows();
    bit [31:0] timeouts_before;
    int        starts;
    int        waited = 0;
    int        rx_seen = 0;
    int        tx_seen = 0;
    int        nops_while_full = 0;
    bit        window_filled = 0;
    bit        full_now;
    bit        full_before = 0;
    int        timer_before = expander.timer_replays;
    longint    freed_at = -1;
    longint    resumed_at = -1;

    reg_read(ADDR_B_TIMEOUTS, timeouts_before);
    reg_write_word(ADDR_B_TIMEOUT, 32'hFFFF);
    expander.nop_enable = 0;
    expander.ack_delay  = 700;
    expander.timeout    = 100000;
    expander.stall_max  = 0;
    expander.rx_log.delete();
    expander.tx_log.delete();
    host.push_random(100);

    // the partner starts its flits in the cycles of the block's port B flits
    starts = expander.rx_starts;
    while (expander.rx_starts == starts)
      cycles(1);
    expander.push_random(100);

    while (!(expander.queue.size() == 0 && host.queue.size() == 0 && resumed_at >= 0)) begin
      cycles(1);
      full_now = 6'(expander.expected_seq - expander.last_ack_sent) == 32;
      window_filled |= full_now;
      for (; rx_seen < expander.rx_log.size(); rx_seen++)
        if (expander.rx_log[rx_seen].kind == TYPE_NOP && full_now && sb.pending[DIR_AB].size() > 0)
          nops_while_full++;
      for (; tx_seen < expander.tx_log.size(); tx_seen++)
        if (full_before && freed_at < 0 && expander.tx_log[tx_seen].ack != expander.tx_log[0].ack)
          freed_at = expander.tx_log[tx_seen].last;
      full_before = full_now;
      if (freed_at >= 0 && resumed_at < 0)
        foreach (expander.rx_log[k])
          if (resumed_at < 0 && expander.rx_log[k].kind == TYPE_PAYLOAD && expander.rx_log[k].beat0 > freed_at)
            resumed_at = expander.rx_log[k].beat0;
      if (resumed_at >= 0)
        expander.ack_delay = 0;
      if (++waited > 6000) begin
        check_fail($sformatf("both windows full: no progress (B partner unacked %0d, block window %0d)",
                             expander.unacked(), 6'(expander.expected_seq - expander.last_ack_sent)));
        break;
      end
    end
    expander.nop_enable = 1;
    expander.ack_delay  = 0;
    drain(6000, "both windows full");

    if (!window_filled)
      check_fail("both windows full: the block's port B window never filled");
    if (nops_while_full == 0)
      check_fail("both windows full: port B sent no NOP while its window was full and a forwarded flit waited");
    if (expander.stall_max > 64)
      check_fail($sformatf("both windows full: the port B partner waited %0d cycles on its full window, limit 64",
                           expander.stall_max));
    if (resumed_at < 0 || resumed_at - freed_at > 64)
      check_fail($sformatf("both windows full: port B resumed %0d cycles after the partner's ack, limit 64",
                           resumed_at - freed_at));
    if (expander.timer_replays != timer_before)
      check_fail("both windows full: the port B partner needed its replay timer");
    reg_expect(ADDR_B_TIMEOUTS, timeouts_before, "B_TIMEOUTS with both windows full");
    $display("both windows full: %0d NOPs while full, longest partner wait %0d, resumed %0d cycles after the ack",
             nops_while_full, expander.stall_max, resumed_at - freed_at);
    expander.timeout = 500;
    reg_write_word(ADDR_B_TIMEOUT, 32'h200);
  endtask

  // Acks that only discarded flits carry: both windows and both staging
  // memories are full, and the partners' acks ride only in payload flits
  // that the block discards. The block's replay timers are kept out.
  task automatic discarded_acks();
    bit [31:0] a_before;
    bit [31:0] b_before;
    bit [31:0] a_jam;
    bit [31:0] b_jam;
    bit [31:0] a_timeouts;
    bit [31:0] b_timeouts;
    bit [31:0] value;
    int        host_flits;
    int        expander_flits;
    bit [5:0]  host_acked;
    bit [5:0]  expander_acked;
    int        delivered_ab;
    int        delivered_ba;
    int        waited = 0;

    reg_write_word(ADDR_A_TIMEOUT, 32'hFFFF);
    reg_write_word(ADDR_B_TIMEOUT, 32'hFFFF);
    reg_read(ADDR_A_TIMEOUTS, a_timeouts);
    reg_read(ADDR_B_TIMEOUTS, b_timeouts);
    reg_read(ADDR_A_OVERFLOWS, a_before);
    reg_read(ADDR_B_OVERFLOWS, b_before);
    host.nop_enable         = 0;
    expander.nop_enable     = 0;
    host.timeout            = 100000;
    expander.timeout        = 100000;
    host.ack_hold_until     = cycle + 100000;
    expander.ack_hold_until = cycle + 100000;
    host_flits     = host.sent_new + host.sent_replayed;
    expander_flits = expander.sent_new + expander.sent_replayed;
    host_acked     = host.ack_ptr;
    expander_acked = expander.ack_ptr;

    // fill both ways and let the NAK replays pass
    host.push_random(60);
    expander.push_random(60);
    while (!(host.queue.size() == 0 && expander.queue.size() == 0 && !host.replay_active &&
             !expander.replay_active)) begin
      cycles(1);
      if (++waited > 3000)
        break;
    end
    cycles(300);
    delivered_ab   = sb.delivered[DIR_AB];
    delivered_ba   = sb.delivered[DIR_BA];
    host_flits     = host.sent_new + host.sent_replayed - host_flits;
    expander_flits = expander.sent_new + expander.sent_replayed - expander_flits;
    if (6'(host.expected_seq - host.last_ack_sent) != 32 || 6'(expander.expected_seq - expander.last_ack_sent) != 32)
      check_fail($sformatf("discarded acks: the block's windows hold %0d and %0d flits, expected 32 each",
                           6'(host.expected_seq - host.last_ack_sent), 6'(expander.expected_seq - expander.last_ack_sent)));
    if (6'(host.ack_ptr - host_acked) != 40 || 6'(expander.ack_ptr - expander_acked) != 40)
      check_fail($sformatf("discarded acks: the block took %0d A flits and %0d B flits, expected 40 each (32 sent, 8 staged)",
                           6'(host.ack_ptr - host_acked), 6'(expander.ack_ptr - expander_acked)));
    reg_read(ADDR_A_OVERFLOWS, a_jam);
    reg_read(ADDR_B_OVERFLOWS, b_jam);
    if (a_jam - a_before != host_flits - 40)
      check_fail($sformatf("discarded acks: A_OVERFLOWS counted %0d, %0d A flits arrived with staging full",
                           a_jam - a_before, host_flits - 40));
    if (b_jam - b_before != expander_flits - 40)
      check_fail($sformatf("discarded acks: B_OVERFLOWS counted %0d, %0d B flits arrived with staging full",
                           b_jam - b_before, expander_flits - 40));
    if (sb.delivered[DIR_AB] != delivered_ab || sb.delivered[DIR_BA] != delivered_ba)
      check_fail("discarded acks: staging drained while both windows were full");

    // both partners resend in the same cycle, with all their acks
    host.ack_hold_until     = 0;
    expander.ack_hold_until = 0;
    host.force_replay();
    expander.force_replay();
    host.timeout     = 150;
    expander.timeout = 150;
    waited = 0;
    while (!(sb.pending[DIR_AB].size() == 0 && sb.pending[DIR_BA].size() == 0)) begin
      cycles(1);
      if (++waited > 4000) begin
        check_fail($sformatf("discarded acks: no progress after the acks were sent (A to B pending %0d, B to A pending %0d)",
                             sb.pending[DIR_AB].size(), sb.pending[DIR_BA].size()));
        break;
      end
    end
    host.nop_enable     = 1;
    expander.nop_enable = 1;
    drain(6000, "acks in discarded flits");
    reg_expect(ADDR_A_TIMEOUTS, a_timeouts, "A_TIMEOUTS with acks in discarded flits");
    reg_expect(ADDR_B_TIMEOUTS, b_timeouts, "B_TIMEOUTS with acks in discarded flits");
    $display("discarded acks: %0d A and %0d B flits discarded before the acks, all delivered %0d cycles after them",
             a_jam - a_before, b_jam - b_before, waited);
    host.ack_hold_until     = -1;
    expander.ack_hold_until = -1;
    host.timeout            = 500;
    expander.timeout        = 500;
    reg_write_word(ADDR_A_TIMEOUT, 32'h200);
    reg_write_word(ADDR_B_TIMEOUT, 32'h200);
  endtask

  // NOP in L0p: an ack owed on port B with both directions empty, and an A
  // flit that begins one cycle after the NOP's first beat
  task automatic nop_in_l0p();
    int     starts;
    int     waited;
    longint nop_beat0;
    longint host_beat0;
    int     received;

    for (int pass = 0; pass < 2; pass++) begin
      int rate = (pass == 0) ? 2 : 1;
      expander.ready_off  = 1;
      expander.ready_rate = rate;
      host.tx_log.delete();
      expander.rx_log.delete();
      received = host.received_payload;
      expander.push_random(1);
      waited = 0;
      while (host.received_payload == received) begin
        cycles(1);
        if (++waited > 200)
          break;
      end
      cycles(30);
      starts = expander.rx_starts;
      expander.ready_off = 0;
      while (expander.rx_starts == starts)
        cycles(1);
      nop_beat0 = expander.rx_start_time;
      if (expander.rx_start_kind != TYPE_NOP)
        check_fail("NOP in L0p: port B did not send a NOP with the owed ack");
      host.start_after = nop_beat0 + 1;
      host.push_random(1);
      waited = 0;
      while (expander.rx_log.size() < 2) begin
        cycles(1);
        if (++waited > 200)
          break;
      end
      drain(2000, "NOP in L0p");
      host.start_after = -1;
      host_beat0 = -1;
      foreach (host.tx_log[k])
        if (host.tx_log[k].kind == TYPE_PAYLOAD)
          host_beat0 = host.tx_log[k].beat0;
      if (expander.rx_log.size() != 2 || host_beat0 < 0) begin
        check_fail($sformatf("NOP in L0p: %0d flits on port B, expected the NOP and the forwarded flit",
                             expander.rx_log.size()));
        continue;
      end
      if (host_beat0 != nop_beat0 + 1)
        check_fail($sformatf("NOP in L0p: the A flit began %0d cycles after the NOP", host_beat0 - nop_beat0));
      if (rate == 2 && expander.rx_log[1].beat0 != expander.rx_log[0].last + 2)
        check_fail($sformatf("NOP in L0p: B beat 0 left %0d cycles after the NOP's last beat, expected 2 (next tx_ready)",
                             expander.rx_log[1].beat0 - expander.rx_log[0].last));
      if (rate == 1 && expander.rx_log[1].beat0 - host_beat0 != 12)
        check_fail($sformatf("NOP at full rate: B beat 0 left %0d cycles after A beat 0, expected 12",
                             expander.rx_log[1].beat0 - host_beat0));
    end
    expander.ready_rate = 1;
  endtask

  // Replayed flit whose odd half fails again: the same uncorrectable odd
  // half on the first sending and the NAK replay, then a clean timer replay
  task automatic odd_fails_again();
    inject_t   e;
    bit [5:0]  s = host.next_seq;
    bit [31:0] crc_before;
    int        closes_before = sb.odd_closes[DIR_AB];
    int        received_before = expander.received_payload;
    int        naks_before = host.naks_received;
    int        timer_before = host.timer_replays;

    reg_read(ADDR_A_CRC, crc_before);
    e = double_error(s + 2, 130, 243, -1, 0);
    host.inject(e);
    host.inject(e);
    host.push_random(6);
    drain(4000, "odd half fails again in its replay");
    if (expander.received_payload - received_before != 7)
      check_fail($sformatf("odd half fails again: port B carried %0d flits for 6 A flits, expected 7",
                           expander.received_payload - received_before));
    if (sb.odd_closes[DIR_AB] - closes_before != 1)
      check_fail($sformatf("odd half fails again: %0d odd-half closes, expected 1", sb.odd_closes[DIR_AB] - closes_before));
    if (host.naks_received - naks_before != 1)
      check_fail($sformatf("odd half fails again: %0d NAKs, expected 1", host.naks_received - naks_before));
    if (host.timer_replays - timer_before != 1)
      check_fail($sformatf("odd half fails again: %0d timer replays, expected 1", host.timer_replays - timer_before));
    reg_expect(ADDR_A_CRC, crc_before + 2, "A_CRC_ERRORS after an odd half that failed twice");
  endtask

  // A partner that answers every flit with a NOP of its own keeps the
  // block's ingress on that port busy with NOP beats, while the block must
  // still send its own NOP acks on the other port
  task automatic nop_answering_partner(flc_partner source, flc_partner answer, string what);
    longint window_first = cycle + 300;
    int     beats_before = answer.counted_beats;
    int     nops_before = answer.sent_nops;
    int     acks_before = source.received_nops;
    longint rate;

    source.stall_max   = 0;
    source.unacked_max = 0;
    answer.ack_delay   = 0;
    answer.count_from  = window_first;
    answer.count_to    = window_first + 1200;
    source.push_random(220);
    drain(5000, what);
    rate = (answer.counted_beats - beats_before) * 1000 / 1200;
    if (rate < 1000)
      check_fail($sformatf("%s: throughput %0d beats per 1000 cycles", what, rate));
    if (answer.sent_nops - nops_before < 180)
      check_fail($sformatf("%s: the partner answered with only %0d NOPs", what, answer.sent_nops - nops_before));
    if (source.received_nops == acks_before)
      check_fail($sformatf("%s: the block sent no NOP with its acks", what));
    if (source.stall_max != 0)
      check_fail($sformatf("%s: the sending partner waited %0d cycles on a full window", what, source.stall_max));
    $display("%s: %0d beats per 1000 cycles, %0d partner NOPs, %0d block NOPs, largest unacked %0d", what, rate,
             answer.sent_nops - nops_before, source.received_nops - acks_before, source.unacked_max);
  endtask

  // Staging slot release: port A stops taking beats at each beat of a
  // forwarded flit while port B sends at full rate, so that staging fills
  // behind the stalled flit. The stalled slot must stay in use until its
  // last row has been read, and the flit that finds all eight slots taken
  // is discarded.
  task automatic staging_stall();
    bit [31:0] overflows_before;
    bit [31:0] overflows_after;
    int        starts;

    for (int phase = 0; phase < 10; phase++) begin
      reg_read(ADDR_B_OVERFLOWS, overflows_before);
      expander.push_random(30);
      starts = host.rx_starts;
      for (int waited = 0; host.rx_starts < starts + 2 && waited < 400; waited++)
        cycles(1);
      cycles(phase);
      host.ready_off = 1;
      cycles(120);
      host.ready_off = 0;
      drain(4000, $sformatf("port A stalled at phase %0d with port B at full rate", phase));
      reg_read(ADDR_B_OVERFLOWS, overflows_after);
      if (overflows_after == overflows_before)
        check_fail($sformatf("port A stalled at phase %0d: B to A staging never filled", phase));
    end
  endtask

  // Single-byte errors on every byte from 0 to 249, one in each interleave
  // of a flit, first with one value and then with its complement
  task automatic dense_corrections();
    bit [31:0] corrected_before;
    bit [31:0] crc_before;
    bit [7:0]  value;
    inject_t   e;
    int        flits = 0;

    reg_read(ADDR_A_CORRECTED, corrected_before);
    reg_read(ADDR_A_CRC, crc_before);
    for (int pass = 0; pass < 2; pass++) begin
      for (int f = 0; f < 84; f++) begin
        while (host.queue.size() > 16)
          cycles(1);
        e = error_at(host.next_seq + 6'(host.queue.size()), 3 * f, 0);
        e.count = 0;
        for (int i = 0; i < 3; i++)
          if (3 * f + i < 250) begin
            value = 8'($urandom_range(254, 1));
            // a raw type of NOP in byte 0 would cost the flit its slot
            if (3 * f + i == 0)
              value[1:0] = 2'b01;
            e.location[e.count] = 3 * f + i;
            e.value[e.count]    = (pass == 0) ? value : ~value;
            e.count++;
          end
        host.inject(e);
        host.push_random(1);
      end
      flits += 84;
      drain(4000, $sformatf("single-byte errors on every byte, pass %0d", pass));
    end
    reg_expect(ADDR_A_CORRECTED, corrected_before + flits, "A_CORRECTED after single-byte errors on every byte");
    reg_expect(ADDR_A_CRC, crc_before, "A_CRC_ERRORS after single-byte errors on every byte");
  endtask

  // A CRC field pattern that leaves a remainder of one bit, for each bit of
  // each half. The FEC check bytes are rebuilt, so the FEC sees no error and
  // the half must fail.
  function automatic bit [47:0] half_remainder(flit_t f, int half);
    if (half == 0)
      return crc48(f, 0, 127);
    f[8*250 +: 48] = '0;
    return crc48(f, 128, 255);
  endfunction

  // The width is passed in so that Verilator keeps these loops rolled
  function automatic void residue_patterns(int half, int width, output bit [47:0] patterns [48]);
    int        field = (half == 0) ? 122 : 244;
    bit [47:0] zero_remainder = half_remainder('0, half);
    bit [47:0] column [48];
    bit [95:0] rows [48];
    bit [95:0] swap;
    int        pivot;

    for (int k = 0; k < width; k++)
      column[k] = half_remainder(put48('0, field, 48'(1) << k), half) ^ zero_remainder;
    for (int r = 0; r < width; r++) begin
      rows[r] = '0;
      for (int k = 0; k < width; k++)
        rows[r][k] = column[k][r];
      rows[r][48 + r] = 1;
    end
    for (int c = 0; c < width; c++) begin
      pivot = -1;
      for (int r = c; r < width; r++)
        if (pivot < 0 && rows[r][c])
          pivot = r;
      if (pivot < 0) begin
        check_fail("CRC residue patterns: singular map");
        return;
      end
      swap        = rows[c];
      rows[c]     = rows[pivot];
      rows[pivot] = swap;
      for (int r = 0; r < width; r++)
        if (r != c && rows[r][c])
          rows[r] = rows[r] ^ rows[c];
    end
    for (int b = 0; b < width; b++)
      for (int k = 0; k < width; k++)
        patterns[b][k] = rows[k][48 + b];
  endfunction

  task automatic crc_residues();
    bit [47:0] patterns [48];
    bit [31:0] crc_before;
    bit [31:0] corrected_before;
    inject_t   e;

    reg_read(ADDR_A_CRC, crc_before);
    reg_read(ADDR_A_CORRECTED, corrected_before);
    for (int half = 0; half < 2; half++) begin
      residue_patterns(half, 48, patterns);
      for (int b = 0; b < 48; b++) begin
        while (host.queue.size() > 16)
          cycles(1);
        e = error_at(host.next_seq + 6'(host.queue.size() + 1), 0, 0);
        e.count   = 0;
        e.pattern = put48('0, (half == 0) ? 122 : 244, patterns[b]);
        e.refec   = 1;
        host.inject(e);
        host.push_random(10);
      end
      drain(20000, $sformatf("one-bit CRC remainders in half %0d", half));
    end
    reg_expect(ADDR_A_CRC, crc_before + 96, "A_CRC_ERRORS after one-bit CRC remainders");
    reg_expect(ADDR_A_CORRECTED, corrected_before, "A_CORRECTED after one-bit CRC remainders");
  endtask

  // NOP start rule at full rate: an ack falls due on port B around the
  // cycle in which an A flit begins to arrive, which must not delay the
  // forwarded flit. A NOP arriving on port A must not delay the block's
  // own NOP on port B.
  task automatic nop_start_sweep();
    longint base;
    longint a_beat0;
    longint b_beat0;
    longint nop_offset = -1;
    longint offset;

    host.ack_delay     = 0;
    expander.ack_delay = 0;
    for (int lead = -1; lead < 26; lead++) begin
      host.tx_log.delete();
      expander.rx_log.delete();
      expander.tx_log.delete();
      base = cycle + 4;
      expander.start_after = base;
      expander.push_random(1);
      if (lead >= 0) begin
        host.start_after = base + lead;
        host.push_random(1);
      end
      drain(1000, $sformatf("NOP start rule, A flit %0d cycles after the B flit", lead));
      host.start_after     = -1;
      expander.start_after = -1;
      a_beat0 = -1;
      b_beat0 = -1;
      foreach (host.tx_log[k])
        if (host.tx_log[k].kind == TYPE_PAYLOAD)
          a_beat0 = host.tx_log[k].beat0;
      foreach (expander.rx_log[k])
        if (expander.rx_log[k].kind == TYPE_PAYLOAD)
          b_beat0 = expander.rx_log[k].beat0;
      if (lead < 0) begin
        foreach (expander.rx_log[k])
          if (nop_offset < 0 && expander.rx_log[k].kind == TYPE_NOP)
            nop_offset = expander.rx_log[k].beat0 - expander.tx_log[0].beat0;
        if (nop_offset < 0)
          check_fail("NOP start rule: port B sent no NOP with the ack of a lone B flit");
      end
      else if (a_beat0 < 0 || b_beat0 < 0 || b_beat0 - a_beat0 != 12)
        check_fail($sformatf("NOP start rule, A flit %0d cycles after the B flit: B beat 0 left %0d cycles after A beat 0, expected 12",
                             lead, b_beat0 - a_beat0));
    end

    for (int lead = 0; lead < 26; lead++) begin
      host.tx_log.delete();
      expander.rx_log.delete();
      expander.tx_log.delete();
      base = cycle + 4;
      expander.start_after = base;
      expander.push_random(1);
      host.nop_at = base + lead;
      drain(1000, $sformatf("NOP start rule, A NOP %0d cycles after the B flit", lead));
      host.nop_at          = -1;
      expander.start_after = -1;
      offset = -1;
      foreach (expander.rx_log[k])
        if (offset < 0 && expander.rx_log[k].kind == TYPE_NOP)
          offset = expander.rx_log[k].beat0 - expander.tx_log[0].beat0;
      if (offset != nop_offset)
        check_fail($sformatf("NOP start rule, A NOP %0d cycles after the B flit: port B NOP began %0d cycles after the B flit, %0d without it",
                             lead, offset, nop_offset));
    end
  endtask

  // Capture mode: pclk and cfg_clk stop high, and scan_clk alone runs both
  // domains with the reset synchronizers held inactive
  task automatic scan_access(input bit [15:0] address, output bit [31:0] rdata);
    bit error;
    bit acked;
    reg_access(0, address, 0, rdata, error, acked);
    if (!acked || error)
      check_fail($sformatf("capture mode: read of %04h gave no reg_ack or gave reg_error", address));
  endtask

  task automatic scan_capture();
    bit [31:0] value;
    int        delivered_ab = sb.delivered[DIR_AB];
    int        delivered_ba = sb.delivered[DIR_BA];

    drain(2000, "traffic before capture mode");
    clocks_parked = 1;
    wait (pclk === 1'b1 && cfg_clk === 1'b1);
    #(scan_period_ns);
    scan_clk = 1;
    #(scan_period_ns / 2.0);
    scan_mode = 1;
    scan_en   = 0;
    #(scan_period_ns / 2.0);
    scan_clk_run = 1;

    host.push_random(3);
    expander.push_random(3);
    fork
      drain(1000, "capture mode on scan_clk");
      scan_access(ADDR_ID, value);
    join
    if (value !== ID_VALUE)
      check_fail($sformatf("capture mode: ID reads %08h", value));
    if (sb.delivered[DIR_AB] - delivered_ab != 3 || sb.delivered[DIR_BA] - delivered_ba != 3)
      check_fail($sformatf("capture mode: %0d A to B and %0d B to A flits delivered, expected 3 each",
                           sb.delivered[DIR_AB] - delivered_ab, sb.delivered[DIR_BA] - delivered_ba));

    @(posedge scan_clk);
    scan_clk_run = 0;
    #(scan_period_ns);
    scan_mode = 0;
    #(scan_period_ns);
    clocks_parked = 0;
    cycles(20);
  endtask

  // ------------------------------------------------------------------
  // Test: NAK in the cycle a replayed flit starts
  // ------------------------------------------------------------------

  // Place of seq among the payload flits that begin after a cycle, or -1
  function automatic int rank_after(flit_note_t log [$], longint after, bit [5:0] seq);
    int n = 0;
    foreach (log[k])
      if (log[k].kind == TYPE_PAYLOAD && log[k].beat0 > after) begin
        if (log[k].seq == seq)
          return n;
        n++;
      end
    return -1;
  endfunction

  function automatic longint nak_nop_last(flit_note_t log [$]);
    foreach (log[k])
      if (log[k].kind == TYPE_NOP && log[k].nak)
        return log[k].last;
    return -1;
  endfunction

  // The partner drops seq s without a NAK and the block fills its window,
  // so the timer replays 32 flits. The partner then loses replayed seq
  // s+18 and holds its NAK 0 to 15 cycles, which puts the cycle in which
  // the NAK is taken at every phase of the replayed flits.
  localparam int REPLAY_LOST = 18;

  task automatic nak_in_long_replay();
    bit [31:0] timeouts_before;
    bit [31:0] timeouts_after;
    bit [5:0]  s;
    bit [5:0]  lost;
    longint    nak_last;
    int        rank;
    int        waited;

    reg_write_word(ADDR_B_TIMEOUT, 32'd400);
    for (int delay = 0; delay < 16; delay++) begin
      reg_read(ADDR_B_TIMEOUTS, timeouts_before);
      s    = expander.expected_seq;
      lost = s + 6'(REPLAY_LOST);
      expander.rx_log.delete();
      expander.tx_log.delete();
      expander.drop_requests = 1;
      host.push_random(32);

      waited = 0;
      while (expander.expected_seq != lost && waited < 3000) begin
        cycles(1);
        waited++;
      end
      expander.nak_delay    = delay;
      expander.nak_requests = 1;
      waited = 0;
      while (nak_nop_last(expander.tx_log) < 0 && waited < 1000) begin
        cycles(1);
        waited++;
      end
      expander.nak_delay = 0;
      nak_last = nak_nop_last(expander.tx_log);
      drain(4000, $sformatf("NAK during a timer replay, held %0d cycles", delay));

      rank = rank_after(expander.rx_log, nak_last, lost);
      if (nak_last < 0)
        check_fail($sformatf("NAK during a timer replay, held %0d cycles: the partner sent no NAK", delay));
      else if (rank < 0 || rank > 1)
        check_fail($sformatf("NAK during a timer replay, held %0d cycles: seq %0d is payload flit %0d after the NAK's last beat, expected 0 or 1",
                             delay, lost, rank));
      reg_read(ADDR_B_TIMEOUTS, timeouts_after);
      if (timeouts_after - timeouts_before != 1)
        check_fail($sformatf("NAK during a timer replay, held %0d cycles: B_TIMEOUTS counted %0d, expected 1", delay,
                             timeouts_after - timeouts_before));
    end
    reg_write_word(ADDR_B_TIMEOUT, 32'h200);
  endtask

  // One unacknowledged flit: the partner loses it and holds its NAK until
  // around the timer replay's start. Each replay that the block starts must
  // send the flit once more, wherever the NAK falls.
  task automatic nak_at_timer_replay();
    bit [31:0] replays_before;
    bit [31:0] replays_after;
    bit [5:0]  s;
    longint    loss_at;
    longint    replay_offset = 0;
    int        delay;
    int        sendings;
    int        waited;

    reg_write_word(ADDR_B_TIMEOUT, 32'd200);
    for (int trial = 0; trial <= 24; trial++) begin
      reg_read(ADDR_B_REPLAYS, replays_before);
      s = expander.expected_seq;
      expander.rx_log.delete();
      expander.tx_log.delete();
      delay = (trial == 0) ? 100000 : replay_offset - 28 + trial;
      expander.nak_delay    = delay;
      expander.nak_requests = 1;
      host.push_random(1);

      // the timer replay's place with the NAK held back
      if (trial == 0) begin
        waited = 0;
        while (count_seq(expander.rx_log, s) < 2 && waited < 2000) begin
          cycles(1);
          waited++;
        end
        loss_at = -1;
        foreach (expander.rx_log[k])
          if (loss_at < 0 && expander.rx_log[k].kind == TYPE_PAYLOAD && expander.rx_log[k].seq == s)
            loss_at = expander.rx_log[k].last;
        replay_offset = last_beat0(expander.rx_log, s) - loss_at;
        expander.nak_release = 0;
      end
      drain(3000, $sformatf("NAK near a timer replay, trial %0d", trial));
      expander.nak_delay = 0;

      sendings = count_seq(expander.rx_log, s);
      reg_read(ADDR_B_REPLAYS, replays_after);
      if (sendings != 1 + (replays_after - replays_before))
        check_fail($sformatf("NAK %0d cycles after the loss, timer replay %0d cycles after it: seq %0d sent %0d times with %0d replays",
                             delay, replay_offset, s, sendings,
                             replays_after - replays_before));
    end
    $display("NAK near a timer replay: timer replay beat 0 is %0d cycles after the lost flit's last beat", replay_offset);
    reg_write_word(ADDR_B_TIMEOUT, 32'h200);
  endtask

  task automatic test_nak_replay_start();
    nak_in_long_replay();
    nak_at_timer_replay();
  endtask

  // ------------------------------------------------------------------
  // Test: REPLAY_TIMEOUT of 0
  // ------------------------------------------------------------------

  // A_REPLAY_TIMEOUT 0 counts 65,536 cycles. The partner loses B to A flit
  // 10 and its NAK replay, and only the timer can resend it.
  localparam int TIMER_WRAP = 65536;

  task automatic test_timeout_zero();
    bit [31:0] timeouts;
    bit [5:0]  lost;
    longint    nak_beat0 = -1;
    longint    replay_beat0;
    int        waited = 0;

    reg_write_word(ADDR_A_TIMEOUT, 32'd0);
    lost = host.expected_seq + 6'd10;
    host.tx_log.delete();
    host.rx_log.delete();
    expander.push_random(30);
    while (host.expected_seq != lost && waited < 1000) begin
      cycles(1);
      waited++;
    end
    host.nak_requests = 1;
    while (!host.rx_waiting && waited < 2000) begin
      cycles(1);
      waited++;
    end
    host.drop_requests = 1;
    drain(TIMER_WRAP + 4000, "A_REPLAY_TIMEOUT 0 with a lost NAK replay");

    foreach (host.tx_log[k])
      if (nak_beat0 < 0 && host.tx_log[k].nak)
        nak_beat0 = host.tx_log[k].beat0;
    replay_beat0 = last_beat0(host.rx_log, lost);
    if (count_seq(host.rx_log, lost) != 3)
      check_fail($sformatf("A_REPLAY_TIMEOUT 0: seq %0d sent %0d times, expected 3 (first, NAK replay, timer replay)",
                           lost, count_seq(host.rx_log, lost)));
    else if (replay_beat0 - nak_beat0 < TIMER_WRAP || replay_beat0 - nak_beat0 > TIMER_WRAP + 600)
      check_fail($sformatf("A_REPLAY_TIMEOUT 0: timer replay %0d cycles after the NAK, expected %0d to %0d", replay_beat0 - nak_beat0,
                           TIMER_WRAP, TIMER_WRAP + 600));
    reg_expect(ADDR_A_TIMEOUTS, 1, "A_TIMEOUTS with A_REPLAY_TIMEOUT 0");
    reg_write_word(ADDR_A_TIMEOUT, 32'h200);
  endtask

  // ------------------------------------------------------------------
  // Test: replayed A flit with its even half dropped
  // ------------------------------------------------------------------

  // Half 1 of the first flit of a burst fails, and the partner's NAK
  // replay of the burst must keep the A to B schedule
  task automatic test_odd_replay_latency();
    bit [5:0]   s;
    flit_note_t replayed [$];
    longint     b_beat0 [$];
    int         replays;

    sb.set_exact(DIR_AB, 1, host.next_seq);
    for (int trial = 0; trial < 4; trial++) begin
      s = host.next_seq;
      host.tx_log.delete();
      expander.rx_log.delete();
      host.inject(double_error(s, 128, 249, -1, 0));
      host.push_random(4);
      drain(3000, $sformatf("odd-half failure and replay, trial %0d", trial));

      // the replayed A flits against the B flits that follow the first of them
      replayed.delete();
      foreach (host.tx_log[k])
        if (host.tx_log[k].kind == TYPE_PAYLOAD && host.tx_log[k].replayed)
          replayed.push_back(host.tx_log[k]);
      replays = replayed.size();
      b_beat0.delete();
      if (replays > 0)
        foreach (expander.rx_log[j])
          if (expander.rx_log[j].kind == TYPE_PAYLOAD && expander.rx_log[j].beat0 > replayed[0].beat0)
            b_beat0.push_back(expander.rx_log[j].beat0);
      foreach (replayed[k]) begin
        if (k >= b_beat0.size())
          check_fail($sformatf("odd-half failure, trial %0d: replayed A seq %0d never left port B", trial, replayed[k].seq));
        else if (b_beat0[k] - replayed[k].beat0 != AB_LATENCY_LIMIT - 1)
          check_fail($sformatf("odd-half failure, trial %0d: replayed A seq %0d left port B %0d cycles after its A beat 0, expected %0d",
                               trial, replayed[k].seq, b_beat0[k] - replayed[k].beat0, AB_LATENCY_LIMIT - 1));
      end
      if (replays != 4)
        check_fail($sformatf("odd-half failure, trial %0d: %0d replayed A flits, expected 4", trial, replays));
    end
  endtask

  // ------------------------------------------------------------------
  // Test: staging slots of discarded flits
  // ------------------------------------------------------------------

  // A flit that the block must discard: a duplicate, one that fails its
  // CRC in half 0, or one behind a skipped sequence number. The partner's
  // own sequence state is left alone.
  function automatic inject_t discarded_flit(flc_partner p, int kind, int index);
    inject_t  e;
    bit [5:0] seq;
    case (kind)
      0:       seq = p.next_seq - 6'd1 - 6'(index);
      1:       seq = p.next_seq;
      default: seq = p.next_seq + 6'd1 + 6'(index);
    endcase
    if (kind == 1)
      e = double_error(0, 2, p.layout_a ? 121 : 241, -1, 0);
    else
      e = error_at(0, 0, 0);
    if (kind != 1)
      e.count = 0;
    e.kind         = 3;
    e.extra_header = make_header(TYPE_PAYLOAD, 0, seq, p.expected_seq);
    return e;
  endfunction

  function automatic string discard_name(int kind);
    case (kind)
      0:       return "duplicates";
      1:       return "CRC failures";
      default: return "flits behind a skipped seq";
    endcase
  endfunction

  // The receiving partner stops taking beats. Two flits are stored, six are
  // discarded, and the next good flit must find a free slot.
  task automatic discard_frees_slot(flc_partner p, flc_partner sink, int kind);
    string     port = (p.port == PORT_A) ? "A" : "B";
    bit [15:0] overflows_address = (p.port == PORT_A) ? ADDR_A_OVERFLOWS : ADDR_B_OVERFLOWS;
    bit [31:0] overflows_before;
    bit [31:0] overflows_after;
    string     what = $sformatf("port %s, six %s behind two stored flits", port, discard_name(kind));
    bit [5:0]  s;
    int        extra_before;
    int        waited = 0;

    reg_read(overflows_address, overflows_before);
    sink.ready_off = 1;
    s = p.next_seq;
    p.push_random(2);
    while (p.ack_ptr != s + 6'd2 && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (p.ack_ptr != s + 6'd2)
      check_fail($sformatf("%s: the two flits were not acknowledged", what));

    extra_before = p.sent_extra;
    for (int k = 0; k < 6; k++)
      p.inject(discarded_flit(p, kind, k));
    while (p.sent_extra != extra_before + 6 && waited < 800) begin
      cycles(1);
      waited++;
    end
    p.push_random(1);
    cycles(120);
    if (p.ack_ptr != s + 6'd3)
      check_fail($sformatf("%s: the good flit was not accepted while the other port was stopped (ack %0d, expected %0d)",
                           what, p.ack_ptr, s + 6'd3));
    reg_read(overflows_address, overflows_after);
    if (overflows_after != overflows_before)
      check_fail($sformatf("%s: %s_OVERFLOWS counted %0d, expected 0", what, port, overflows_after - overflows_before));
    sink.ready_off = 0;
    drain(3000, what);
  endtask

  // Every delivered A to B flit from index first on starts five cycles
  // after its A flit's last beat, or right after the flit before it on
  // port B when that ends later. A flit delivered by a port B replay is
  // left out, since the NAK sets its time.
  function automatic void check_ab_schedule(string what, int first);
    longint previous_end;
    longint expected;
    bit     replayed;
    for (int j = first; j < sb.ab_beat0.size(); j++) begin
      replayed = 0;
      foreach (expander.rx_log[k])
        if (expander.rx_log[k].beat0 == sb.ab_beat0[j] && count_seq(expander.rx_log, expander.rx_log[k].seq) > 1 &&
            first_beat0(expander.rx_log, expander.rx_log[k].seq) != sb.ab_beat0[j])
          replayed = 1;
      if (replayed)
        continue;
      previous_end = -1;
      foreach (expander.rx_log[k])
        if (expander.rx_log[k].last < sb.ab_beat0[j] && expander.rx_log[k].last > previous_end)
          previous_end = expander.rx_log[k].last;
      expected = sb.ab_source_last[j] + AB_OFFSET;
      if (previous_end + 1 > expected)
        expected = previous_end + 1;
      if (sb.ab_beat0[j] != expected)
        check_fail($sformatf("%s: B flit %0d began at cycle %0d, expected %0d (A last beat %0d, previous B flit ended %0d)",
                             what, j - first, sb.ab_beat0[j], expected, sb.ab_source_last[j], previous_end));
    end
  endfunction

  // Port B stops taking beats while port A sends two flits, three
  // discarded ones and two more. Once port B runs again the four stored
  // flits must leave back to back.
  task automatic discard_in_backlog(int kind);
    string what = $sformatf("three %s in a backlog", discard_name(kind));
    int    first = sb.ab_beat0.size();
    int    sent_before = host.sent_new;
    int    waited = 0;

    expander.rx_log.delete();
    expander.ready_off = 1;
    host.push_random(2);
    while (host.sent_new != sent_before + 2 && waited < 400) begin
      cycles(1);
      waited++;
    end
    for (int k = 0; k < 3; k++)
      host.inject(discarded_flit(host, kind, k));
    host.push_random(2);
    cycles(100);
    expander.ready_off = 0;
    drain(3000, what);
    if (sb.ab_beat0.size() - first != 4)
      check_fail($sformatf("%s: %0d flits timed on port B, expected 4", what, sb.ab_beat0.size() - first));
    check_ab_schedule(what, first + 1);
  endtask

  // Port A streams at full rate while port B's egress replays after a
  // NAK, and the partner resends three old flits in the stream. The NAK
  // is held 24 cycles so that the replay outlasts the gap that the three
  // discarded flits leave on port A.
  task automatic discard_during_replay(int lead);
    string what = $sformatf("three duplicates %0d cycles into a port B replay", lead);
    int    first = sb.ab_beat0.size();
    int    waited = 0;

    expander.rx_log.delete();
    host.push_random(12);
    cycles(40);
    expander.nak_delay    = 24;
    expander.nak_requests = 1;
    while (!expander.nak_pending && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(lead);
    for (int k = 0; k < 3; k++)
      host.inject(discarded_flit(host, 0, k));
    drain(3000, what);
    expander.nak_delay = 0;
    check_ab_schedule(what, first);
  endtask

  task automatic test_staging_discard();
    for (int run = 0; run < 6; run++)
      discard_frees_slot((run % 2 == 0) ? host : expander, (run % 2 == 0) ? expander : host, run / 2);
    for (int kind = 0; kind < 3; kind++)
      discard_in_backlog(kind);
    for (int lead = 0; lead < 64; lead += 4)
      discard_during_replay(lead);
  endtask

  // ------------------------------------------------------------------
  // Test: flits cut short by rx_start
  // ------------------------------------------------------------------

  task automatic test_cut_flits();
    flc_partner p;
    string      port;
    bit [15:0]  crc_address;
    bit [31:0]  crc_before;
    bit [31:0]  crc_after;
    int         naks_before;
    inject_t    e;

    for (int side = 0; side < 2; side++) begin
      p           = (side == 0) ? host : expander;
      port        = (side == 0) ? "A" : "B";
      crc_address = (side == 0) ? ADDR_A_CRC : ADDR_B_CRC;
      for (int beats = 1; beats < 8; beats++) begin
        reg_read(crc_address, crc_before);
        naks_before = p.naks_received;
        e = error_at(p.next_seq + 6'd1, 0, 0);
        e.count     = 0;
        e.cut_after = beats;
        p.inject(e);
        p.push_random(4);
        drain(3000, $sformatf("port %s flit cut after %0d beats", port, beats));
        reg_read(crc_address, crc_after);
        if (crc_after - crc_before != 1)
          check_fail($sformatf("port %s flit cut after %0d beats: %s_CRC_ERRORS counted %0d, expected 1", port, beats,
                               port, crc_after - crc_before));
        if (p.naks_received == naks_before)
          check_fail($sformatf("port %s flit cut after %0d beats: no NAK", port, beats));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Test: duplicates that fail their CRC
  // ------------------------------------------------------------------

  // Ten flits are accepted, then the partner resends flits 2 to 4 with an
  // error. Each one counts in CRC_ERRORS, and one NAK is sent.
  task automatic failing_duplicates(flc_partner p, bit type_error);
    string     port = (p.port == PORT_A) ? "A" : "B";
    bit [15:0] crc_address = (p.port == PORT_A) ? ADDR_A_CRC : ADDR_B_CRC;
    bit [15:0] naks_address = (p.port == PORT_A) ? ADDR_A_NAKS : ADDR_B_NAKS;
    string     error_name = type_error ? string'("a corrected NOP type") : string'("a failed half 1");
    string     what = $sformatf("port %s duplicates with %s", port, error_name);
    bit [31:0] crc_before;
    bit [31:0] crc_after;
    bit [31:0] naks_before;
    bit [31:0] naks_after;
    int        received_before;
    bit [5:0]  s = p.next_seq;
    int        extra_before;
    int        waited = 0;
    inject_t   e;

    p.push_random(10);
    drain(3000, {what, ", first sending"});
    reg_read(crc_address, crc_before);
    reg_read(naks_address, naks_before);
    received_before = p.naks_received;

    extra_before = p.sent_extra;
    for (int k = 2; k <= 4; k++) begin
      if (type_error)
        e = error_at(0, 0, TYPE_PAYLOAD ^ TYPE_NOP);
      else
        e = double_error(0, 128, 249, -1, 0);
      e.kind         = 3;
      e.extra_header = make_header(TYPE_PAYLOAD, 0, s + 6'(k), p.expected_seq);
      p.inject(e);
    end
    while (p.sent_extra != extra_before + 3 && waited < 400) begin
      cycles(1);
      waited++;
    end
    cycles(60);
    reg_read(crc_address, crc_after);
    reg_read(naks_address, naks_after);
    if (crc_after - crc_before != 3)
      check_fail($sformatf("%s: %s_CRC_ERRORS counted %0d, expected 3", what, port, crc_after - crc_before));
    if (naks_after - naks_before != 1 || p.naks_received - received_before != 1)
      check_fail($sformatf("%s: %0d NAKs sent, %0d received, expected 1", what, naks_after - naks_before,
                           p.naks_received - received_before));
    p.push_random(2);
    drain(3000, what);
  endtask

  task automatic test_failing_duplicates();
    for (int run = 0; run < 3; run++)
      failing_duplicates((run < 2) ? host : expander, run != 0);
  endtask

  // ------------------------------------------------------------------
  // Test: staging overflow while an odd-half replay is awaited
  // ------------------------------------------------------------------

  // Port B stops taking beats while port A sends the given number of
  // duplicates, seven clean flits, one whose half 1 fails and one more.
  // The last one finds staging full while the replay of the failed flit
  // is awaited. The duplicates free their slots early, so the stored
  // flits do not sit in slot order. Once port B runs again, every stored
  // flit must leave whole and only the replay loses its even half.
  task automatic overflow_behind_odd_failure(int duplicates);
    string     what = $sformatf("overflow behind an odd-half failure, %0d duplicates ahead", duplicates);
    bit [5:0]  s = host.next_seq;
    bit [31:0] crc_before;
    bit [31:0] crc_after;
    bit [31:0] overflows_before;
    bit [31:0] overflows_after;
    int        closes_before = sb.odd_closes[DIR_AB];
    int        received_before = expander.received_payload;
    int        sent_before = host.sent_new;
    int        waited = 0;

    reg_read(ADDR_A_CRC, crc_before);
    reg_read(ADDR_A_OVERFLOWS, overflows_before);
    expander.ready_off = 1;
    for (int k = 0; k < duplicates; k++)
      host.inject(discarded_flit(host, 0, k));
    host.inject(double_error(s + 6'd7, 130, 243, -1, 0));
    host.push_random(9);
    while (host.sent_new != sent_before + 9 && waited < 600) begin
      cycles(1);
      waited++;
    end
    cycles(60);
    reg_read(ADDR_A_OVERFLOWS, overflows_after);
    expander.ready_off = 0;
    drain(6000, what);

    if (overflows_after == overflows_before)
      check_fail($sformatf("%s: A to B staging never filled", what));
    reg_read(ADDR_A_CRC, crc_after);
    if (crc_after - crc_before != 1)
      check_fail($sformatf("%s: A_CRC_ERRORS counted %0d, expected 1", what, crc_after - crc_before));
    if (sb.odd_closes[DIR_AB] - closes_before != 1)
      check_fail($sformatf("%s: %0d odd-half closes, expected 1", what, sb.odd_closes[DIR_AB] - closes_before));
    if (expander.received_payload - received_before != 10)
      check_fail($sformatf("%s: port B carried %0d flits for 9 A flits, expected 10", what,
                           expander.received_payload - received_before));
  endtask

  // Port B stops taking beats while port A sends six clean flits, one
  // whose half 1 fails and then a NOP, so the NOP arrives with seven flits
  // stored while the replay is awaited. Port A holds its replay until
  // port B has drained the backlog and has stopped again. The replay and
  // six new flits are then stored, and the last new flit, which fills
  // staging, needs a correction in half 0. Only the replay may lose its
  // even half.
  task automatic nop_behind_odd_failure();
    string     what = "NOP behind an odd-half failure";
    bit [5:0]  s = host.next_seq;
    bit [31:0] corrected_before;
    bit [31:0] corrected_after;
    int        closes_before = sb.odd_closes[DIR_AB];
    int        received_before = expander.received_payload;
    int        sent_before = host.sent_new;
    int        nops_before = host.sent_nops;
    int        waited = 0;

    reg_read(ADDR_A_CORRECTED, corrected_before);

    // Backlog, odd-half failure and NOP
    expander.ready_off = 1;
    host.inject(double_error(s + 6'd6, 130, 243, -1, 0));
    host.push_random(7);
    host.nop_at = cycle;
    while (host.sent_nops == nops_before && waited < 600) begin
      cycles(1);
      waited++;
    end
    host.start_after = cycle + 200;
    host.inject(error_at(s + 6'd13, 40, 8'h5A));
    host.push_random(7);
    cycles(40);

    // Backlog drained, port B stopped again before the replay
    expander.ready_off = 0;
    while (expander.received_payload - received_before < 7 && waited < 1200) begin
      cycles(1);
      waited++;
    end
    expander.ready_off = 1;
    if (cycle >= host.start_after)
      check_fail($sformatf("%s: port B drained the backlog after port A resumed", what));
    while (host.sent_new != sent_before + 14 && waited < 1800) begin
      cycles(1);
      waited++;
    end
    cycles(60);
    expander.ready_off = 0;
    drain(6000, what);

    if (sb.odd_closes[DIR_AB] - closes_before != 1)
      check_fail($sformatf("%s: %0d odd-half closes, expected 1", what, sb.odd_closes[DIR_AB] - closes_before));
    if (expander.received_payload - received_before != 15)
      check_fail($sformatf("%s: port B carried %0d flits for 14 A flits, expected 15", what,
                           expander.received_payload - received_before));
    reg_read(ADDR_A_CORRECTED, corrected_after);
    if (corrected_after - corrected_before != 1)
      check_fail($sformatf("%s: A_CORRECTED counted %0d, expected 1", what, corrected_after - corrected_before));
  endtask

  task automatic test_odd_overflow();
    host.push_random(4);
    drain(3000, "flits ahead of the duplicates");
    sb.set_exact(DIR_AB, 1, host.next_seq);
    for (int duplicates = 0; duplicates < 3; duplicates++)
      overflow_behind_odd_failure(duplicates);
    nop_behind_odd_failure();
  endtask

  // ------------------------------------------------------------------
  // Test: a cut flit behind a held flit
  // ------------------------------------------------------------------

  // Flit k has one bad byte at the given location, so it is held for
  // correction and gets its final verdict only after flit k+1 has begun.
  // Flit k+1 is cut by the rx_start of flit k+2, and k+2 to k+7 follow at
  // full rate. The cut must raise exactly one NAK, for k+1, which holds
  // until the partner's replay of k+1 arrives, so the flits behind the cut
  // raise none. With two cuts, k+2 is cut by k+3 as well. A negative
  // location leaves flit k clean. With busy set, the other partner sends
  // at the same time and the NAK rides a payload flit rather than a NOP.
  task automatic held_cut(flc_partner p, flc_partner other, int location, int beats, int cuts, bit busy);
    string     port = (p.port == PORT_A) ? "A" : "B";
    bit [15:0] crc_address = (p.port == PORT_A) ? ADDR_A_CRC : ADDR_B_CRC;
    bit [15:0] corrected_address = (p.port == PORT_A) ? ADDR_A_CORRECTED : ADDR_B_CORRECTED;
    bit [15:0] naks_address = (p.port == PORT_A) ? ADDR_A_NAKS : ADDR_B_NAKS;
    bit [15:0] status_address = (p.port == PORT_A) ? ADDR_A_STATUS : ADDR_B_STATUS;
    string     held = (location < 0) ? "clean flit" : (p.port == PORT_A) ? $sformatf("half %0d held", location / 128) :
                      "flit held";
    string     cut = (cuts == 1) ? "next flit" : "next two flits";
    string     traffic = busy ? ", other port busy" : "";
    string     what = $sformatf("port %s, %s, %s cut after %0d beats%s", port, held, cut, beats, traffic);
    bit [31:0] crc_before;
    bit [31:0] crc_after;
    bit [31:0] corrected_before;
    bit [31:0] corrected_after;
    bit [31:0] naks_before;
    bit [31:0] naks_after;
    bit [31:0] status;
    bit [5:0]  cut_seq = p.next_seq + 6'd3;
    int        first_note = p.rx_log.size();
    int        nak_replays_before = p.nak_replays;
    int        timer_replays_before = p.timer_replays;
    int        delivered_before = other.received_payload;
    int        nak_flits = 0;
    inject_t   e;

    reg_read(crc_address, crc_before);
    reg_read(corrected_address, corrected_before);
    reg_read(naks_address, naks_before);

    // two clean flits, the held flit, the cut flits and the rest
    if (location >= 0)
      p.inject(error_at(cut_seq - 6'd1, location, 8'h5A));
    for (int k = 0; k < cuts; k++) begin
      e = error_at(cut_seq + 6'(k), 0, 0);
      e.count     = 0;
      e.cut_after = beats;
      p.inject(e);
    end
    p.push_random(10);
    if (busy)
      other.push_random(10);
    drain(3000, what);

    // NAKs in the block's headers
    for (int k = first_note; k < p.rx_log.size(); k++)
      if (p.rx_log[k].nak) begin
        nak_flits++;
        if (p.rx_log[k].ack != cut_seq)
          check_fail($sformatf("%s: NAK at cycle %0d names seq %0d, expected %0d", what, p.rx_log[k].beat0,
                               p.rx_log[k].ack, cut_seq));
      end
    if (nak_flits != 1)
      check_fail($sformatf("%s: %0d flits left port %s with a NAK, expected 1", what, nak_flits, port));
    if (p.nak_replays - nak_replays_before != 1 || p.timer_replays != timer_replays_before)
      check_fail($sformatf("%s: partner replayed %0d times on a NAK and %0d times on its timer, expected once on a NAK",
                           what, p.nak_replays - nak_replays_before, p.timer_replays - timer_replays_before));
    if (other.received_payload - delivered_before != 10)
      check_fail($sformatf("%s: the other port delivered %0d flits, expected 10", what,
                           other.received_payload - delivered_before));

    // Counters and status
    reg_read(crc_address, crc_after);
    reg_read(corrected_address, corrected_after);
    reg_read(naks_address, naks_after);
    reg_read(status_address, status);
    if (naks_after - naks_before != 1)
      check_fail($sformatf("%s: %s_NAKS_SENT counted %0d, expected 1", what, port, naks_after - naks_before));
    if (crc_after - crc_before != cuts)
      check_fail($sformatf("%s: %s_CRC_ERRORS counted %0d, expected %0d", what, port, crc_after - crc_before, cuts));
    if (corrected_after - corrected_before != (location >= 0))
      check_fail($sformatf("%s: %s_CORRECTED counted %0d, expected %0d", what, port, corrected_after - corrected_before,
                           location >= 0));
    if (status[7] || status[13:8] != p.next_seq)
      check_fail($sformatf("%s: %s_STATUS reads %08h after the replay, expected no NAK outstanding and expected_seq %0d",
                           what, port, status, p.next_seq));
    $display("%s: %0d NAK flits, NAKS_SENT +%0d, CRC_ERRORS +%0d", what, nak_flits, naks_after - naks_before,
             crc_after - crc_before);
  endtask

  task automatic test_held_cut_nak();
    for (int beats = 1; beats < 8; beats++)
      held_cut(expander, host, 40, beats, 1, beats % 2 == 0);
    for (int beats = 1; beats < 8; beats++) begin
      held_cut(host, expander, 40, beats, 1, beats % 2 == 0);
      held_cut(host, expander, 170, beats, 1, beats % 2 == 1);
    end
    sequence_errors(DIR_AB, "held_cut_nak");
    sequence_errors(DIR_BA, "held_cut_nak");
  endtask

  // Two cuts in a row, behind a held flit and behind a clean one
  task automatic test_held_cut_twice();
    for (int beats = 1; beats < 8; beats++) begin
      held_cut(expander, host, 40, beats, 2, beats % 2 == 0);
      held_cut(expander, host, -1, beats, 2, beats % 2 == 1);
      held_cut(host, expander, 40, beats, 2, beats % 2 == 0);
      held_cut(host, expander, 170, beats, 2, beats % 2 == 1);
      held_cut(host, expander, -1, beats, 2, beats % 2 == 0);
    end
    sequence_errors(DIR_AB, "held_cut_twice");
    sequence_errors(DIR_BA, "held_cut_twice");
  endtask

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  // Each test has its own limit, in time rather than in cycles, so that a
  // parked clock is caught as well
  real   watchdog_ns = 150000.0;
  real   test_begin_ns = 0.0;
  string test_now = "";

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    forever begin
      #1000;
      if ($realtime - test_begin_ns > watchdog_ns) begin
        check_fail($sformatf("watchdog: test %s still running after %.0f ns", test_now, watchdog_ns));
        finish_bench();
      end
    end
  end

  // Each test of a run starts with its own partners and scoreboard, so that
  // no setting or count of an earlier test carries over
  function automatic void fresh_partners();
    sb       = new();
    host     = new("port A", PORT_A, sb);
    expander = new("port B", PORT_B, sb);
    settle_partner(host);
    settle_partner(expander);
    if ($test$plusargs("trace")) begin
      host.trace     = 1;
      expander.trace = 1;
    end
  endfunction

  function automatic void report_partners();
    $display("partners: A sent %0d new %0d replayed %0d NOP, received %0d payload %0d NOP; B sent %0d new %0d replayed %0d NOP, received %0d payload %0d NOP",
             host.sent_new, host.sent_replayed, host.sent_nops, host.received_payload, host.received_nops,
             expander.sent_new, expander.sent_replayed, expander.sent_nops, expander.received_payload,
             expander.received_nops);
  endfunction

  task automatic finish_bench();
    report_partners();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("test %s: %0d checks failed", test_name, error_count);
    end
    $finish;
  endtask

  // A run may name several tests, separated by commas, and each one
  // starts from its own reset. The sign-off flow allows twelve runs.
  initial begin
    string tests [$];
    int    first = 0;

    void'($value$plusargs("test=%s", test_name));
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        tests.push_back(test_name.substr(first, k - 1));
        first = k + 1;
      end
    end
    init_tables();
    fresh_partners();
    check_vectors();

    foreach (tests[k]) begin
      if (k > 0) begin
        streams_on = 0;
        fresh_partners();
      end
      test_now      = tests[k];
      test_begin_ns = $realtime;
      reset_block();
      $display("%0t TEST %s", $time, tests[k]);
      case (tests[k])
        "workload":          test_workload();
        "l0p_a":             test_l0p(PORT_A);
        "l0p_b":             test_l0p(PORT_B);
        "errors_a":          test_errors_a();
        "errors_b":          test_errors_b();
        "replay":            test_replay();
        "overflow":          test_overflow();
        "oneway":            test_oneway();
        "registers":         test_registers();
        "reset_pclk":        test_reset_pclk();
        "reset_pclk_access": test_reset_pclk_access(0);
        "reset_cfg":         test_reset_cfg();
        "idle":              test_idle();
        "split_line":        test_split_line();
        "split_strand":      test_split_strand();
        "split_fix":         test_split_fix();
        "split_burst":       test_split_burst();
        "split_all":         test_split_all();
        "split_errors":      test_split_errors();
        "split_stall":       test_split_stall();
        "split_random":      test_split_random();
        "nak_replay_start":  test_nak_replay_start();
        "timeout_zero":      test_timeout_zero();
        "reset_pclk_brief":  test_reset_pclk_access(1);
        "odd_replay_latency": test_odd_replay_latency();
        "staging_discard":   test_staging_discard();
        "cut_flits":         test_cut_flits();
        "failing_duplicates": test_failing_duplicates();
        "odd_overflow":      test_odd_overflow();
        "held_cut_nak":      test_held_cut_nak();
        "held_cut_twice":    test_held_cut_twice();
        default:             check_fail($sformatf("unknown test %s", tests[k]));
      endcase
      drain(10000, $sformatf("end of test %s", tests[k]));
      if (k + 1 < tests.size())
        report_partners();
    end
    finish_bench();
  end

endmodule
