// Unit testbench of the link receiver
`timescale 1ps / 1ps
module tb_link_rx;
  import evb_pkg::*;

  localparam int BIT_PS       = 3333;     // one bit, half an eclk period
  localparam int JITTER_PS    = 500;      // edge uncertainty either side
  localparam int DRIFT_PS     = 200;      // wander either side of the start phase
  localparam int DRIFT_BITS   = 4096;     // bits per picosecond of wander
  localparam int REALIGN_PS   = 1_000_000_000;  // the realign timeout, 1 ms

  int seed = 1;
  int fragments_normal = 120;
  int core_half_ps = 6750;

  // checks
  int passed = 0, failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("%0t FAIL: %s", $time, what);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // clocks and resets

  logic eclk = 1'b0, sclk = 1'b0, core_clk = 1'b0;
  logic link_clock_on = 1'b1;
  logic link_reset = 1'b1, core_reset = 1'b1;

  initial forever begin
    #(BIT_PS);
    if (link_clock_on) begin
      eclk = !eclk;
      if (eclk)
        sclk = !sclk;
    end
  end

  initial forever #(core_half_ps) core_clk = !core_clk;

  // ---------------------------------------------------------------------------
  // 8b/10b encoder of the source, from the code tables of IEEE 802.3 clause 36

  localparam logic [5:0] SIX_MINUS [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] FOUR_MINUS [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] K28_FOUR_MINUS [8] = '{
    4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000};

  function automatic int ones(input logic [9:0] code);
    int count = 0;
    for (int i = 0; i < 10; i++)
      count += int'(code[i]);
    return count;
  endfunction

  // code group for a byte at running disparity rd (1 = positive); rd follows
  function automatic logic [9:0] encode(input logic [7:0] value, input bit control, inout bit rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] code;
    bit middle;
    x = value[4:0];
    y = value[7:5];
    if (control && x == 5'd28) begin
      code = {6'b001111, K28_FOUR_MINUS[y]};
      if (rd)
        code = ~code;
    end else begin
      six = SIX_MINUS[x];
      if (rd && (ones({4'd0, six}) != 3 || x == 5'd7))
        six = ~six;
      middle = ones({4'd0, six}) == 3 ? rd : ones({4'd0, six}) > 3;
      if (y == 3'd7 && (control || (!middle && (x == 17 || x == 18 || x == 20)) ||
                        (middle && (x == 11 || x == 13 || x == 14))))
        four = middle ? 4'b1000 : 4'b0111;
      else begin
        four = FOUR_MINUS[y];
        if (middle && (ones({6'd0, four}) != 2 || y == 3'd3))
          four = ~four;
      end
      code = {six, four};
    end
    if (ones(code) != 5)
      rd = !rd;
    return code;
  endfunction

  // ---------------------------------------------------------------------------
  // decoder against the encoder, every code group at both running disparities

  logic       check_reset = 1'b1, check_valid = 1'b0;
  logic [9:0] check_symbol;
  logic       check_byte_valid, check_control, check_error;
  logic [7:0] check_value;

  dec8b10b decoder_check (
    .clk(core_clk), .reset(check_reset), .symbol_valid(check_valid), .symbol(check_symbol),
    .byte_valid(check_byte_valid), .value(check_value), .control(check_control),
    .code_error(check_error));

  // one code group through the decoder per request, answered when its result shows
  logic [9:0] probe_code;
  int         probe_requests = 0, probe_launched = 0, probe_answered = 0;

  always @(negedge core_clk)
    if (check_valid) begin
      check_valid    <= 1'b0;
      probe_answered <= probe_answered + 1;
    end else if (probe_requests != probe_launched) begin
      check_valid    <= 1'b1;
      check_symbol   <= probe_code;
      probe_launched <= probe_launched + 1;
    end

  // code tables of the encoder, kept static because the task waits
  bit         known [2][1024];
  logic [8:0] meaning [2][1024];
  bit         after [2][1024];

  task automatic test_decoder;
    int        mismatches = 0, codes = 0;
    logic [9:0] prime;
    bit        rd;

    for (int r = 0; r < 2; r++)
      for (int c = 0; c < 1024; c++)
        known[r][c] = 1'b0;
    for (int r = 0; r < 2; r++)
      for (int v = 0; v < 268; v++) begin
        logic [7:0] value;
        bit control;
        logic [9:0] code;
        control = v >= 256;
        case (v)
          256, 257, 258, 259, 260, 261, 262, 263: value = {3'(v - 256), 5'd28};
          264: value = 8'hF7;
          265: value = 8'hFB;
          266: value = 8'hFD;
          267: value = 8'hFE;
          default: value = 8'(v);
        endcase
        rd = r[0];
        code = encode(value, control, rd);
        known[r][code]   = 1'b1;
        meaning[r][code] = {control, value};
        after[r][code]   = rd;
      end

    rd = 1'b0;
    prime = encode(K28_5, 1'b1, rd);   // K28.5 from negative disparity leaves it positive
    for (int r = 0; r < 2; r++)
      for (int c = 0; c < 1024; c++) begin
        bit error;
        logic [8:0] result;
        @(negedge core_clk);
        check_reset = 1'b1;
        @(negedge core_clk);
        check_reset = 1'b0;
        for (int step = 0; step < 3; step++) begin
          if (step == 0 && r == 0)
            continue;
          if (step == 2 && !known[r][c])
            break;
          probe_code = step == 1 ? 10'(c) : prime;
          probe_requests++;
          while (probe_answered != probe_requests)
            @(negedge core_clk);
          error  = check_error;
          result = {check_control, check_value};
          if (step == 1) begin
            codes++;
            if (known[r][c] ? (error || result != meaning[r][c]) : !error)
              mismatches++;
          end
          // the next K28.5 of negative disparity is legal only if the code left it negative
          if (step == 2 && error != after[r][c])
            mismatches++;
        end
      end
    check(mismatches == 0, $sformatf("decoder: %0d of %0d code groups decoded wrongly", mismatches, codes));
  endtask

  // ---------------------------------------------------------------------------
  // CRC-32 of the source

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    crc ^= {24'd0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  task automatic test_crc;
    logic [31:0] crc = '1;
    string text = "123456789";
    for (int i = 0; i < text.len(); i++)
      crc = crc_step(crc, text[i]);
    check(~crc == 32'hCBF43926, "source CRC-32 check value");
  endtask

  // ---------------------------------------------------------------------------
  // serializer: its own phase, wander, jitter and phase steps

  typedef struct packed {
    logic       invalid;    // a code group that is in no column of the table
    logic       control;
    logic [7:0] value;
  } item_t;

  item_t   items [$];
  logic    pad = 1'b0;
  bit      source_on = 1'b1;
  bit      source_restart = 1'b0;
  longint  items_sent = 0;
  int      phase_step_ps = 0;

  initial begin : serializer
    longint nominal;
    int     wander, direction, bits;
    bit     rd;
    item_t  item;
    logic [9:0] code;

    wander = 0;
    direction = 1;
    bits = 0;
    rd = 1'b0;
    #1;
    nominal = $time + longint'($urandom_range(0, 2 * BIT_PS));
    forever begin
      if (!source_on) begin
        wait (source_on);
        nominal = $time + longint'($urandom_range(0, 2 * BIT_PS));
      end
      if (items.size() == 0)
        item = '{invalid: 1'b0, control: 1'b1, value: K28_5};
      else
        item = items.pop_front();
      if (item.invalid)
        code = {rd ? 6'b111000 : 6'b000111, 4'b1001};
      else
        code = encode(item.value, item.control, rd);
      for (int b = 9; b >= 0; b--) begin
        longint edge_time;
        int step;
        bits++;
        step = 0;
        if (bits % DRIFT_BITS == 0) begin
          if (wander == DRIFT_PS || wander == -DRIFT_PS)
            direction = -direction;
          wander += direction;
          step = direction;
        end
        nominal += longint'(BIT_PS + step + phase_step_ps);
        phase_step_ps = 0;
        edge_time = nominal + longint'($urandom_range(0, 2 * JITTER_PS)) - JITTER_PS;
        if (edge_time > $time)
          #(edge_time - $time);
        pad = code[b];
      end
      items_sent++;
    end
  end

  // ---------------------------------------------------------------------------
  // design under test

  logic [6:0] delay_tap;
  logic aligned, fragment_valid, fragment_ready = 1'b0, data_valid, data_ready = 1'b0;
  fragment_desc_t fragment;
  logic [63:0] data;
  logic count_fragment, count_crc_error, count_code_error, count_overflow, count_realign;

  link_rx #(.LINK(3)) dut (
    .pad, .eclk, .sclk, .link_reset, .delay_tap,
    .core_clk, .core_reset, .aligned,
    .fragment_valid, .fragment_ready, .fragment,
    .data_valid, .data_ready, .data,
    .count_fragment, .count_crc_error, .count_code_error, .count_overflow, .count_realign);

  // ---------------------------------------------------------------------------
  // expected fragments

  class expected_t;
    logic [31:0] event_number;
    logic [15:0] flags;
    int          length;
    logic [3:0]  status;
    logic [3:0]  status_care;
    byte unsigned payload [];
    int          skip_index = -1;
    bit          may_drop = 1'b0;
    bit          must_drop = 1'b0;
    bit          overflow_phase = 1'b0;
    int          words;
  endclass

  expected_t expected [$];
  logic [31:0] next_event = 32'h1000;
  int injected_code_errors = 0;

  typedef enum {NORMAL, CRC_BAD, CODE_BAD, LENGTH_SHORT, LENGTH_LONG, OVERSIZE, CUT} kind_t;

  // queue one fragment of payload length n; returns its expectation
  function automatic expected_t send_fragment(input int n, input kind_t kind, input bit may_drop);
    expected_t e = new;
    byte unsigned bytes [$];
    logic [31:0] crc;
    int length_field, sent_payload, bad_index;
    logic [15:0] flags;

    flags = 16'($urandom);
    length_field = n;
    sent_payload = n;
    bad_index = -1;
    case (kind)
      LENGTH_SHORT: length_field = n + 1 + $urandom_range(0, 40);       // fewer bytes than announced
      LENGTH_LONG:  sent_payload = n + 5 + $urandom_range(0, 40);       // EOF missing after length + 4
      OVERSIZE:     begin length_field = 2049 + $urandom_range(0, 3000); sent_payload = 2100; end
      CODE_BAD:     bad_index = $urandom_range(0, n - 1);
      default: ;
    endcase

    bytes.push_back(next_event[31:24]);
    bytes.push_back(next_event[23:16]);
    bytes.push_back(next_event[15:8]);
    bytes.push_back(next_event[7:0]);
    bytes.push_back(8'(length_field >> 8));
    bytes.push_back(8'(length_field));
    bytes.push_back(flags[15:8]);
    bytes.push_back(flags[7:0]);
    for (int i = 0; i < sent_payload; i++)
      bytes.push_back(8'($urandom));
    crc = '1;
    foreach (bytes[i])
      crc = crc_step(crc, bytes[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      bytes.push_back(crc[8*i +: 8]);
    if (kind == CRC_BAD) begin
      int flipped = 8 + $urandom_range(0, sent_payload + 3);
      bytes[flipped] ^= 8'(1 << $urandom_range(0, 7));
    end

    e.event_number = next_event;
    e.flags = flags;
    e.may_drop = may_drop;
    e.status_care = 4'hF;
    case (kind)
      NORMAL:       begin e.length = n; e.status = 4'b0000; end
      CRC_BAD:      begin e.length = n; e.status = 4'b0001; end
      CODE_BAD:     begin e.length = n; e.status = 4'b0010; e.status_care = 4'b1110; e.skip_index = bad_index; end
      LENGTH_SHORT: begin e.length = n; e.status = length_field > MAX_FRAGMENT_BYTES ? 4'b1100 : 4'b1000; end
      LENGTH_LONG:  begin e.length = n; e.status = 4'b0100; end
      OVERSIZE:     begin e.length = MAX_FRAGMENT_BYTES; e.status = 4'b0100; end
      CUT:          begin e.length = n - 4; e.status = 4'b0100; end
      default: ;
    endcase
    e.payload = new[e.length];
    for (int i = 0; i < e.length; i++)
      e.payload[i] = bytes[8 + i];
    e.words = (e.length + 7) / 8;
    next_event++;

    // on the wire
    items.push_back('{invalid: 1'b0, control: 1'b1, value: K27_7});
    for (int i = 0; i < bytes.size(); i++) begin
      if (kind == CUT && i == 8 + n)
        break;
      if (bad_index >= 0 && i == 8 + bad_index)
        items.push_back('{invalid: 1'b1, control: 1'b0, value: 8'h00});
      else
        items.push_back('{invalid: 1'b0, control: 1'b0, value: bytes[i]});
    end
    if (kind != CUT)
      items.push_back('{invalid: 1'b0, control: 1'b1, value: K29_7});
    if (kind == CODE_BAD)
      injected_code_errors++;
    expected.push_back(e);
    return e;
  endfunction

  task automatic send_idle(input int count);
    for (int i = 0; i < count; i++)
      items.push_back('{invalid: 1'b0, control: 1'b1, value: K28_5});
  endtask

  // queues are polled, since a wait on a queue is not woken reliably
  task automatic wait_items_below(input int count);
    while (items.size() >= count)
      @(posedge core_clk);
  endtask

  task automatic wait_sent;
    wait_items_below(1);
  endtask

  // ---------------------------------------------------------------------------
  // core side: random ready, descriptor and word capture, order check

  int  ready_percent = 70;
  bit  consumer_on = 1'b1;
  logic [63:0] descriptors [$];
  logic [63:0] words [$];
  int  words_announced = 0, words_taken = 0;
  int  pulses_fragment = 0, pulses_crc = 0, pulses_code = 0, pulses_overflow = 0, pulses_realign = 0;
  int  early_words = 0;

  function automatic int words_of(input fragment_desc_t f);
    return (int'(f.length) + 7) / 8;
  endfunction

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (fragment_valid && fragment_ready) begin
        descriptors.push_back(fragment);
        words_announced += words_of(fragment);
      end
      if (data_valid && data_ready) begin
        // a word belongs to a descriptor already taken or now presented
        if (words_taken >= words_announced + (fragment_valid && !fragment_ready ? words_of(fragment) : 0))
          early_words++;
        words.push_back(data);
        words_taken++;
      end
    end
    pulses_fragment += int'(count_fragment);
    pulses_crc      += int'(count_crc_error);
    pulses_code     += int'(count_code_error);
    pulses_overflow += int'(count_overflow);
    pulses_realign  += int'(count_realign);
    fragment_ready <= consumer_on && $urandom_range(0, 99) < ready_percent;
    data_ready     <= consumer_on && $urandom_range(0, 99) < ready_percent;
  end

  // ---------------------------------------------------------------------------
  // scoreboard

  int delivered = 0, dropped = 0, dropped_overflow = 0, must_drop_seen = 0, missing = 0;
  int delivered_crc = 0, bad_payload = 0, bad_descriptor = 0, unexpected = 0;
  int accepted_words_overflow = 0, first_drop_words = -1;

  task automatic score;
    forever begin
      fragment_desc_t f;
      expected_t e;
      int n;
      @(posedge core_clk);
      if (descriptors.size() == 0)
        continue;
      if ($test$plusargs("trace"))
        $display("%0t descriptor %h, %0d words waiting", $time, descriptors[0], words.size());
      f = descriptors[0];
      n = words_of(f);
      if (words.size() < n)
        continue;
      void'(descriptors.pop_front());
      delivered++;
      if (f.status[FRAG_CRC_ERROR])
        delivered_crc++;

      // fragments that may be lost are skipped up to this one
      while (expected.size() > 0 && expected[0].event_number != f.event_number) begin
        e = expected.pop_front();
        if (e.overflow_phase) begin
          dropped_overflow++;
          if (first_drop_words < 0)
            first_drop_words = 1 + e.words;
        end else if (e.may_drop || e.must_drop)
          dropped++;
        else begin
          missing++;
          $display("%0t FAIL: fragment %h missing", $time, e.event_number);
        end
      end
      if (expected.size() == 0) begin
        unexpected++;
        $display("%0t FAIL: unexpected fragment %h", $time, f.event_number);
        for (int i = 0; i < n; i++)
          void'(words.pop_front());
        continue;
      end
      e = expected.pop_front();
      if (e.must_drop) begin
        must_drop_seen++;
        $display("%0t FAIL: fragment %h was cut by link reset but delivered", $time, f.event_number);
      end
      if (e.overflow_phase && first_drop_words < 0)
        accepted_words_overflow += 1 + e.words;

      if (f.flags != e.flags || int'(f.length) != e.length ||
          ((f.status ^ e.status) & e.status_care) != 0) begin
        bad_descriptor++;
        $display("%0t FAIL: fragment %h descriptor flags %h length %0d status %b, expected %h %0d %b",
                 $time, f.event_number, f.flags, f.length, f.status, e.flags, e.length, e.status);
      end
      for (int w = 0; w < n; w++) begin
        logic [63:0] got = words.pop_front();
        for (int b = 0; b < 8; b++) begin
          int index = 8 * w + b;
          logic [7:0] want;
          want = index < e.length && index < e.payload.size() ? e.payload[index] : 8'h00;
          if (index != e.skip_index && got[63 - 8*b -: 8] !== want) begin
            bad_payload++;
            if (bad_payload < 10)
              $display("%0t FAIL: fragment %h byte %0d is %h, expected %h", $time, f.event_number,
                       index, got[63 - 8*b -: 8], want);
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // helpers

  task automatic wait_aligned(input string what);
    longint start = $time;
    while (!aligned && $time < start + REALIGN_PS)
      @(posedge core_clk);
    check(aligned === 1'b1, $sformatf("%s: aligned within 1 ms", what));
    if (aligned)
      $display("%0t %s: aligned after %0d us at tap %0d", $time, what, ($time - start) / 1_000_000, delay_tap);
  endtask

  task automatic wait_delivered(input int count, input longint limit_ps);
    longint deadline = $time + limit_ps;
    while (delivered < count && $time < deadline)
      @(posedge core_clk);
  endtask

  task automatic wait_expected_empty(input longint limit_ps);
    longint deadline = $time + limit_ps;
    while (expected.size() > 0 && $time < deadline)
      @(posedge core_clk);
  endtask

  task automatic release_link_reset;
    @(posedge sclk);
    link_reset <= 1'b0;
  endtask

  function automatic int random_length;
    case ($urandom_range(0, 9))
      0:       return 0;
      1:       return MAX_FRAGMENT_BYTES;
      2:       return $urandom_range(1, 16);
      default: return $urandom_range(0, MAX_FRAGMENT_BYTES);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // test sequence

  initial begin
    int base_code, base_fragment, expected_realigns, mark;
    expected_t cut;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fragments=%d", fragments_normal));
    void'($urandom(seed));
    core_half_ps = 6500 + $urandom_range(0, 500);
    $display("link_rx testbench, seed %0d, core clock period %0d ps", seed, 2 * core_half_ps);

    test_crc();
    test_decoder();

    // resets, then the source starts with at least 64 commas
    send_idle(80);
    #(200_000);
    core_reset = 1'b0;
    #(100_000);
    release_link_reset();
    fork
      score();
    join_none
    expected_realigns = 1;
    wait_aligned("first search");

    // random traffic with every kind of fragment
    base_code = pulses_code;
    for (int i = 0; i < fragments_normal; i++) begin
      expected_t e;
      kind_t kind;
      case ($urandom_range(0, 19))
        0:       kind = CRC_BAD;
        1:       kind = CODE_BAD;
        2:       kind = LENGTH_SHORT;
        3:       kind = LENGTH_LONG;
        4:       kind = CUT;
        default: kind = NORMAL;
      endcase
      if (i == 3) kind = OVERSIZE;
      if (i == 5) kind = CUT;
      if (i == 7) kind = CODE_BAD;
      if (i == 9) kind = LENGTH_LONG;
      if (i == 11) kind = CRC_BAD;
      if (i == 13) kind = LENGTH_SHORT;
      // the first two carry the shortest and the longest payload whole, and a cut
      // fragment ends at the next SOF, so the last one is whole too
      if (i < 2 || i == fragments_normal - 1) kind = NORMAL;
      case (kind)
        CODE_BAD:     e = send_fragment($urandom_range(1, MAX_FRAGMENT_BYTES), kind, 1'b0);
        CUT:          e = send_fragment($urandom_range(4, 200), kind, 1'b0);
        LENGTH_LONG:  e = send_fragment($urandom_range(0, 1900), kind, 1'b0);
        default:      e = send_fragment(i == 0 ? 0 : i == 1 ? MAX_FRAGMENT_BYTES : random_length(), kind, 1'b0);
      endcase
      // one comma between fragments most of the time; a cut fragment has none
      if (kind != CUT)
        send_idle($urandom_range(0, 3) == 0 ? $urandom_range(2, 6) : 1);
      wait_items_below(3000);
    end
    $display("%0t random traffic sent", $time);
    wait_sent();
    wait_delivered(fragments_normal, 64'd20_000_000_000);
    $display("%0t random traffic delivered", $time);
    check(expected.size() == 0, $sformatf("random traffic: all %0d fragments delivered (%0d left)",
                                           fragments_normal, expected.size()));
    check(pulses_code - base_code == injected_code_errors,
          $sformatf("random traffic: %0d code errors counted, %0d injected", pulses_code - base_code,
                    injected_code_errors));
    check(pulses_realign == expected_realigns, "random traffic: no realign");

    // link reset in mid-fragment while complete fragments wait, clock lost meanwhile
    consumer_on = 1'b0;
    mark = delivered;
    base_fragment = pulses_fragment;
    for (int i = 0; i < 4; i++) begin
      void'(send_fragment($urandom_range(100, 600), NORMAL, 1'b0));
      send_idle(1);
    end
    wait (pulses_fragment >= base_fragment + 4);
    begin
      longint start_items;
      start_items = items_sent;
      cut = send_fragment(1500, NORMAL, 1'b0);
      cut.must_drop = 1'b1;
      wait (items_sent > start_items + 700);
    end
    @(posedge sclk);
    link_reset <= 1'b1;
    repeat (10) @(posedge sclk);
    link_clock_on = 1'b0;
    source_on = 1'b0;
    items.delete();
    consumer_on = 1'b1;
    wait_delivered(mark + 4, 64'd100_000_000);
    check(delivered == mark + 4, "link reset: complete fragments read while the link clock is stopped");
    #(20_000_000);
    link_clock_on = 1'b1;
    source_on = 1'b1;
    send_idle(64);
    repeat (20) @(posedge sclk);
    release_link_reset();
    expected_realigns++;
    wait_aligned("after link reset");
    for (int i = 0; i < 6; i++) begin
      void'(send_fragment(random_length(), NORMAL, 1'b0));
      send_idle(1);
    end
    wait_sent();
    wait_delivered(mark + 10, 64'd5_000_000_000);
    check(delivered == mark + 10 && expected.size() == 0, "link reset: traffic resumes after realign");
    check(must_drop_seen == 0, "link reset: the cut fragment never appears");

    // errors that persist start a new search
    send_idle(200);
    wait_sent();
    // steps of an eighth of a bit until the sampling point sits in the jitter
    for (int step = 0; step < 8 && aligned; step++) begin
      longint deadline;
      phase_step_ps = BIT_PS / 8;
      deadline = $time + 64'd100_000_000;
      while (aligned && $time < deadline)
        @(posedge core_clk);
    end
    check(!aligned, "phase step: lock lost on persisting errors");
    expected_realigns++;
    wait_aligned("after phase step");
    mark = delivered;
    for (int i = 0; i < 6; i++) begin
      void'(send_fragment(random_length(), NORMAL, 1'b0));
      send_idle(1);
    end
    wait_sent();
    wait_delivered(mark + 6, 64'd5_000_000_000);
    check(delivered == mark + 6 && expected.size() == 0, "phase step: traffic resumes");

    // A search under traffic, as after the detector clock returns: 64 commas, then
    // fragments with one comma between them. Those sent before lock may be lost.
    @(posedge sclk);
    link_reset <= 1'b1;
    repeat (20) @(posedge sclk);
    send_idle(64);
    release_link_reset();
    expected_realigns++;
    begin
      longint start, deadline;
      start = $time;
      deadline = start + REALIGN_PS;
      while (!aligned && $time < deadline) begin
        if (items.size() < 400) begin
          void'(send_fragment(random_length(), NORMAL, 1'b1));
          send_idle(1);
        end
        @(posedge core_clk);
      end
      check(aligned === 1'b1, "search under traffic: aligned within 1 ms");
      $display("%0t search under traffic: aligned after %0d us at tap %0d", $time,
               ($time - start) / 1_000_000, delay_tap);
    end
    mark = delivered;
    for (int i = 0; i < 20; i++) begin
      void'(send_fragment(random_length(), NORMAL, 1'b0));
      send_idle(1);
      wait_items_below(3000);
    end
    wait_sent();
    wait_expected_empty(64'd5_000_000_000);
    check(expected.size() == 0 && pulses_realign == expected_realigns,
          $sformatf("search under traffic: every fragment after lock delivered (%0d left), no realign",
                    expected.size()));

    // overflow: the core stops reading until fragments are dropped
    consumer_on = 1'b0;
    #(1_000_000);
    mark = delivered;
    for (int i = 0; i < 8; i++) begin
      expected_t e;
      e = send_fragment($urandom_range(1500, MAX_FRAGMENT_BYTES), NORMAL, 1'b0);
      e.overflow_phase = 1'b1;
      send_idle(1);
    end
    wait_sent();
    #(2_000_000);
    check(pulses_overflow > 0, "overflow: counted");
    consumer_on = 1'b1;
    for (int i = 0; i < 4; i++) begin
      void'(send_fragment(random_length(), NORMAL, 1'b0));
      send_idle(1);
    end
    wait_sent();
    wait_delivered(mark + 12 - pulses_overflow, 64'd5_000_000_000);
    check(expected.size() == 0, "overflow: every later fragment delivered");
    check(dropped_overflow == pulses_overflow,
          $sformatf("overflow: %0d fragments dropped, %0d counted", dropped_overflow, pulses_overflow));
    check(first_drop_words >= 0 && accepted_words_overflow + first_drop_words > 1023 &&
          accepted_words_overflow <= 1024 + 4,
          $sformatf("overflow: dropped only when full (%0d words kept, %0d words refused)",
                    accepted_words_overflow, first_drop_words));

    // counters against what was delivered, before the core reset clears them
    #(1_000_000);
    check(pulses_fragment == delivered, $sformatf("%0d fragments counted, %0d delivered", pulses_fragment,
                                                  delivered));
    check(pulses_crc == delivered_crc, $sformatf("%0d CRC errors counted, %0d delivered", pulses_crc,
                                                 delivered_crc));

    // core reset alone in mid-traffic, then a transfer in its first cycle after
    mark = delivered;
    for (int i = 0; i < 6; i++) begin
      void'(send_fragment($urandom_range(200, 800), NORMAL, 1'b1));
      send_idle(1);
    end
    wait_items_below(1500);
    @(posedge core_clk);
    core_reset <= 1'b1;
    repeat (3) @(posedge core_clk);
    check(!fragment_valid && !data_valid, "core reset: nothing offered in reset");
    descriptors.delete();
    words.delete();
    words_announced = 0;
    words_taken = 0;
    ready_percent = 100;
    @(posedge core_clk);
    core_reset <= 1'b0;
    @(posedge core_clk);
    check(fragment_ready && data_ready && !fragment_valid && !data_valid,
          "core reset: ready in the first cycle after it, nothing offered");
    ready_percent = 70;
    wait_sent();
    mark = delivered;
    for (int i = 0; i < 6; i++) begin
      void'(send_fragment(random_length(), NORMAL, 1'b0));
      send_idle(1);
    end
    wait_sent();
    wait_expected_empty(64'd5_000_000_000);
    check(expected.size() == 0, $sformatf("core reset: traffic after the reset delivered (%0d expected left)",
                                          expected.size()));

    // totals
    #(1_000_000);
    check(missing == 0 && unexpected == 0, $sformatf("no fragment missing (%0d) or unexpected (%0d)",
                                                      missing, unexpected));
    check(bad_descriptor == 0, $sformatf("descriptors match (%0d wrong)", bad_descriptor));
    check(bad_payload == 0, $sformatf("payload bytes match (%0d wrong)", bad_payload));
    check(early_words == 0, $sformatf("no payload word ahead of its descriptor (%0d)", early_words));
    check(pulses_realign == expected_realigns,
          $sformatf("%0d realigns counted, %0d expected", pulses_realign, expected_realigns));
    $display("delivered %0d fragments (%0d with CRC error), %0d droppable lost, %0d dropped on overflow",
             delivered, delivered_crc, dropped, dropped_overflow);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link_rx testbench failed");
    $finish;
  end

  // search trace with +trace
  initial if ($test$plusargs("taps"))
    forever begin
      @(posedge sclk);
      if (dut.receiver.eye.state == 2 && dut.receiver.eye.timer == 255)
        $display("%0t tap %0d good %0d error %0d framed %0d", $time, dut.receiver.eye.tap, dut.receiver.eye.good,
                 dut.receiver.eye.window_error, dut.receiver.eye.framed);
    end

  initial if ($test$plusargs("trace"))
    forever begin
      @(dut.receiver.eye.state or dut.receiver.eye.best_length);
      $display("%0t eye state %0d tap %0d best %0d from %0d framed %0d", $time, dut.receiver.eye.state,
               dut.receiver.eye.tap, dut.receiver.eye.best_length, dut.receiver.eye.best_start, dut.receiver.eye.framed);
    end

  initial begin
    #(64'd400_000_000_000);
    $display("%0t FAIL: testbench time-out", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link_rx testbench timed out");
  end

endmodule
