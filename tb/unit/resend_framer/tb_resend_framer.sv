// Store-read framer: stored packets read back through a store model, every frame and completion checked
`timescale 1ns/1ps
module tb_resend_framer #(
  parameter bit RESET_COPIES = 1'b0
);
  import evb_pkg::*;
  import framer_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 40) $display("FAIL %0t %s", $time, what);
    end
  endtask

  logic clk = 0;
  logic reset = 1;
  always #5 clk = !clk;

  // stimulus knobs, changed per phase
  int read_latency = 8;       // cycles from read acceptance to its first beat
  bit read_serial = 0;        // one read at a time, each waiting its latency after the last
  int read_stall = 0;         // percent of cycles with read_ready low
  int beat_gap = 0;           // percent of cycles without a beat
  int frame_stall = 0;        // percent of cycles with frame_ready low
  int completion_stall = 0;
  int request_gap = 0;        // percent of cycles a driver leaves idle
  int port_closed = 0;        // percent of cycles a port is closed to service frames
  int job_port = -1;          // port of new requests, random when negative
  logic [PORTS-1:0] port_blocked = '0;

  // ---------------------------------------------------------------------------------------
  // DUT

  logic resend_valid = 0, resend_ready, deferred_valid = 0, deferred_ready;
  framer_request_t resend_request, deferred_request;
  logic read_valid, read_ready = 0;
  store_read_t read_request;
  logic read_data_valid = 0, read_data_ready;
  store_read_data_t read_data;
  logic read_failed = 0;
  logic [3:0] read_failed_tag = 0;
  logic frame_valid, frame_ready = 0, frame_last, frame_resend;
  logic [127:0] frame_data;
  frame_meta_t frame_meta;
  logic completion_valid, completion_ready = 0;
  framer_completion_t completion;
  logic [PORTS-1:0] port_open = '0, port_waiting, port_resend, port_claim;

  resend_framer #(.RESET_COPIES(RESET_COPIES)) dut (.*);

  // With its own copies the framer sees the reset two registers late. The copies start set.
  logic [1:0] reset_delay = '1;
  logic framer_reset;

  always @(posedge clk)
    reset_delay <= {reset_delay[0], reset};
  assign framer_reset = RESET_COPIES ? reset_delay[1] : reset;

  // ---------------------------------------------------------------------------------------
  // Stored packets

  typedef byte unsigned bytes_t[$];

  typedef enum int {
    GOOD, GOOD_CHECKSUM_FFFF, DIRTY_PAD, CORRECTED,
    WRONG_ESN, WRONG_INDEX, WRONG_LENGTH, WRONG_DESTINATION,
    BAD_IP_CHECKSUM, BAD_IP_FIELD, BAD_UDP_CHECKSUM, UDP_CHECKSUM_ZERO, SHORT_FRAME,
    UNCORRECTABLE_DESCRIPTOR, UNCORRECTABLE_FRAME, UNCORRECTABLE_LAST,
    VARIANTS
  } variant_t;

  typedef struct {
    framer_request_t request;
    bit resend;
    variant_t variant;
    framer_outcome_t expected;
    bytes_t frame;
    bit accepted;
    int order;                         // acceptance order on its stream
    string note;
  } job_t;

  job_t jobs [int];                    // by tag, from creation to completion
  int tag_at_address [int];
  logic [63:0] store_memory [int];
  int ecc_flag [int];                  // by beat address: 1 corrected, 2 uncorrectable

  int next_tag = 0;
  int next_address = 0;
  int completions = 0;
  int frames_out = 0;
  int beats_out = 0;

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + 16'(total[16]);
  endfunction

  function automatic logic [15:0] ones_sum(input bytes_t b, input int first, input int count,
                                           input logic [15:0] start);
    logic [15:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2)
      sum = ones_add(sum, {b[first + i], (i + 1 < count) ? b[first + i + 1] : 8'd0});
    return sum;
  endfunction

  function automatic void put(ref bytes_t b, input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--)
      b.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [15:0] udp_pseudo(input bytes_t f);
    logic [15:0] sum;
    sum = ones_sum(f, 26, 8, 16'd0);
    sum = ones_add(sum, 16'd17);
    return ones_add(sum, {f[38], f[39]});
  endfunction

  // A frame in the stored format, with both checksums. With zero_sum set, the last payload
  // word is chosen so that the UDP checksum computes to 0 and is sent as 0xFFFF.
  function automatic bytes_t build_frame(input int chunk, input logic [31:0] esn,
                                         input logic [15:0] index, input int destination,
                                         input bit zero_sum);
    bytes_t f;
    logic [15:0] sum;
    put(f, {16'h0200, 8'(destination), 24'($urandom)}, 6);
    put(f, {16'h0200, 32'($urandom)}, 6);
    put(f, 16'h0800, 2);
    put(f, 8'h45, 1);
    put(f, 8'h00, 1);
    put(f, 16'(20 + 8 + 22 + chunk), 2);
    put(f, 16'($urandom), 2);
    put(f, 16'h4000, 2);
    put(f, 8'd64, 1);
    put(f, 8'd17, 1);
    put(f, 16'd0, 2);
    put(f, 32'($urandom), 4);
    put(f, 32'($urandom), 4);
    put(f, 16'hC000, 2);
    put(f, 16'($urandom), 2);
    put(f, 16'(8 + 22 + chunk), 2);
    put(f, 16'd0, 2);
    put(f, {4'h1, 3'd0, 1'($urandom)}, 1);
    put(f, 8'($urandom), 1);
    put(f, index, 2);
    put(f, 16'(index + 16'($urandom_range(0, 20))), 2);
    put(f, esn, 4);
    put(f, 32'($urandom), 4);
    put(f, 32'($urandom), 4);
    put(f, esn - 32'($urandom_range(0, 3)), 4);
    for (int i = 0; i < chunk; i++)
      f.push_back(8'($urandom));

    sum = ~ones_sum(f, 14, 20, 16'd0);
    f[24] = sum[15:8];
    f[25] = sum[7:0];

    if (zero_sum) begin
      f[f.size() - 2] = 0;
      f[f.size() - 1] = 0;
      sum = ~ones_sum(f, 34, f.size() - 34, udp_pseudo(f));
      f[f.size() - 2] = sum[15:8];
      f[f.size() - 1] = sum[7:0];
    end
    sum = ~ones_sum(f, 34, f.size() - 34, udp_pseudo(f));
    if (sum == 16'd0)
      sum = 16'hFFFF;
    f[40] = sum[15:8];
    f[41] = sum[7:0];
    return f;
  endfunction

  function automatic framer_outcome_t expected_outcome(input variant_t variant);
    case (variant)
      GOOD, GOOD_CHECKSUM_FFFF, DIRTY_PAD, CORRECTED:          return FRAMER_SENT;
      WRONG_ESN, WRONG_INDEX, WRONG_LENGTH, WRONG_DESTINATION: return FRAMER_MISMATCH;
      UNCORRECTABLE_DESCRIPTOR, UNCORRECTABLE_FRAME,
      UNCORRECTABLE_LAST:                                      return FRAMER_UNCORRECTABLE;
      default:                                                 return FRAMER_CHECKSUM;
    endcase
  endfunction

  // Builds the stored packet of one request and queues the request on its stream.
  job_t resend_jobs[$], deferred_jobs[$];

  function automatic void add_job(input bit resend, input variant_t variant, input int chunk);
    job_t job;
    logic [31:0] esn;
    logic [15:0] index;
    int destination, address, words, frame_bytes;
    logic [31:0] stored_esn;
    logic [15:0] stored_index, stored_bytes;
    logic [7:0] stored_destination;
    bytes_t f;

    esn = $urandom;
    index = 16'($urandom_range(0, 64));
    destination = $urandom_range(0, 63);
    f = build_frame(chunk, esn, index, destination, variant == GOOD_CHECKSUM_FFFF || variant == UDP_CHECKSUM_ZERO);

    case (variant)
      BAD_IP_CHECKSUM:   f[25] ^= 8'h01;
      BAD_IP_FIELD:      f[22] ^= 8'h20;
      BAD_UDP_CHECKSUM: begin
        int position;                   // drawn once, as for the ECC flip
        position = 42 + $urandom_range(0, f.size() - 43);
        f[position] ^= 8'h10;
        job.note = $sformatf("byte %0d of %0d flipped", position, f.size());
      end
      UDP_CHECKSUM_ZERO: begin f[40] = 0; f[41] = 0; end
      SHORT_FRAME:       f = f[0:39];
      default: ;
    endcase
    frame_bytes = f.size();

    stored_esn = variant == WRONG_ESN ? esn ^ 32'h0001_0000 : esn;
    stored_index = variant == WRONG_INDEX ? index + 16'd1 : index;
    stored_bytes = variant == WRONG_LENGTH ? 16'(frame_bytes - 8) : 16'(frame_bytes);
    stored_destination = variant == WRONG_DESTINATION ? 8'(destination ^ 1) : 8'(destination);

    address = next_address;
    words = (frame_bytes + 7) / 8;
    words += words % 2;
    next_address += 2 + words;
    if (next_address > STORE_WORDS - 200)
      next_address = 0;

    store_memory[address] = {stored_esn, stored_index, stored_bytes};
    store_memory[address + 1] = {32'($urandom), stored_destination, 8'($urandom_range(0, 1)), 16'($urandom)};
    for (int w = 0; w < words; w++) begin
      logic [63:0] value;
      for (int b = 0; b < 8; b++)
        value[63 - 8*b -: 8] = 8*w + b < frame_bytes ? f[8*w + b]
                             : (variant == DIRTY_PAD ? 8'hA5 : 8'h00);
      store_memory[address + 2 + w] = value;
    end
    for (int a = address; a < address + 2 + words; a += 2)
      ecc_flag.delete(a);
    case (variant)
      CORRECTED: for (int a = address; a < address + 2 + words; a += 2)
                   if ($urandom_range(0, 2) == 0) ecc_flag[a] = 1;
      UNCORRECTABLE_DESCRIPTOR: ecc_flag[address] = 2;
      UNCORRECTABLE_FRAME: ecc_flag[address + 2 + 2 * $urandom_range(0, words / 2 - 1)] = 2;
      UNCORRECTABLE_LAST: ecc_flag[address + words] = 2;
      default: ;
    endcase

    job.request = '{address: STORE_ADDR_W'(address), esn: esn, packet_index: index,
                    frame_bytes: 11'(frame_bytes), destination: DEST_W'(destination),
                    port: PORT_W'(job_port >= 0 ? job_port : $urandom_range(0, PORTS - 1)),
                    tag: FRAMER_TAG_W'(next_tag)};
    job.resend = resend;
    job.variant = variant;
    job.expected = expected_outcome(variant);
    job.frame = f;
    job.accepted = 0;
    jobs[next_tag] = job;
    tag_at_address[address] = next_tag;
    next_tag = (next_tag + 1) % 256;
    if (resend)
      resend_jobs.push_back(job);
    else
      deferred_jobs.push_back(job);
  endfunction

  function automatic int random_chunk();
    case ($urandom_range(0, 3))
      0: return 1440;
      1: return 8;
      default: return 8 * $urandom_range(1, 180);
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------
  // Request drivers

  int sent_resend = 0, sent_deferred = 0;
  bit reset_before = 1;
  int first_cycle_offered = 0, first_cycle_accepted = 0;   // in the first cycle after a core reset

  always @(posedge clk) begin
    if (!framer_reset && reset_before) begin
      first_cycle_offered = int'(resend_valid) + int'(deferred_valid);
      first_cycle_accepted = int'(resend_valid && resend_ready) + int'(deferred_valid && deferred_ready);
    end
    reset_before <= framer_reset;

    if (resend_valid && resend_ready) begin
      jobs[int'(resend_request.tag)].accepted = 1;
      jobs[int'(resend_request.tag)].order = sent_resend;
      void'(resend_jobs.pop_front());
      sent_resend++;
    end
    if (!resend_valid || resend_ready) begin
      resend_valid <= resend_jobs.size() > 0 && $urandom_range(0, 99) >= request_gap;
      if (resend_jobs.size() > 0)
        resend_request <= resend_jobs[0].request;
    end

    if (deferred_valid && deferred_ready) begin
      jobs[int'(deferred_request.tag)].accepted = 1;
      jobs[int'(deferred_request.tag)].order = sent_deferred;
      void'(deferred_jobs.pop_front());
      sent_deferred++;
    end
    if (!deferred_valid || deferred_ready) begin
      deferred_valid <= deferred_jobs.size() > 0 && $urandom_range(0, 99) >= request_gap;
      if (deferred_jobs.size() > 0)
        deferred_request <= deferred_jobs[0].request;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Store model: whole-packet reads in order, beats with tags and ECC flags, and an sram reset
  // that fails every outstanding read by its tag, one per cycle, as the store controller does

  typedef struct {
    int address;
    int beats;
    logic [3:0] tag;
    longint due;
    int sent;
  } pending_read_t;

  pending_read_t pending_reads[$];
  longint cycle = 0;
  int sram_down = 0;
  bit recovering = 0;
  bit sram_reset_request = 0;
  int sram_down_cycles = 20;
  bit ready_again = 0;            // first cycle after an sram reset ends
  bit expect_read_after_reset = 0;
  int issued_kinds[$];            // 1 resend, 0 deferred, in store order
  int failed_reads = 0;

  always @(posedge clk) begin
    cycle++;
    read_failed <= 1'b0;
    ready_again <= 1'b0;

    if (read_valid && read_ready) begin
      pending_read_t read;
      read.address = int'(read_request.addr);
      read.beats = int'(read_request.beats);
      read.tag = read_request.tag;
      read.due = cycle + longint'(read_latency);
      read.sent = 0;
      foreach (pending_reads[i])
        check(pending_reads[i].tag != read.tag, $sformatf("store tag %0d not already outstanding", read.tag));
      pending_reads.push_back(read);
      if (tag_at_address.exists(read.address) && jobs.exists(tag_at_address[read.address])) begin
        job_t job;
        job = jobs[tag_at_address[read.address]];
        issued_kinds.push_back(int'(job.resend));
        check(read.beats == 1 + (int'(job.request.frame_bytes) + 15) / 16,
              $sformatf("read of %0d beats for a %0d-byte frame", read.beats, job.request.frame_bytes));
      end else
        check(0, $sformatf("read at %0d is not a request's", read.address));
    end
    if (ready_again && expect_read_after_reset)
      check(read_valid, "framer issues its waiting read in the first cycle after the sram reset");

    if (reset) begin
      pending_reads.delete();
      read_data_valid <= 1'b0;
      sram_down = 0;
      recovering = 0;
    end else if (sram_reset_request) begin
      sram_reset_request = 0;
      sram_down = sram_down_cycles;
      read_data_valid <= 1'b0;
    end else if (sram_down > 0) begin
      sram_down--;
      if (sram_down == 0)
        recovering = 1;
    end else if (recovering) begin
      if (pending_reads.size() > 0) begin
        int address;
        address = pending_reads[0].address;
        read_failed <= 1'b1;
        read_failed_tag <= pending_reads[0].tag;
        failed_reads++;
        if (tag_at_address.exists(address) && jobs.exists(tag_at_address[address]))
          jobs[tag_at_address[address]].expected = FRAMER_READ_FAILED;
        void'(pending_reads.pop_front());
      end else begin
        recovering = 0;
        ready_again <= 1'b1;
      end
    end else if (read_data_valid && !read_data_ready) begin
      // held
    end else if (pending_reads.size() > 0 && pending_reads[0].due <= cycle &&
                 $urandom_range(0, 99) >= beat_gap) begin
      int address, flag;
      logic [127:0] data;
      address = pending_reads[0].address + 2 * pending_reads[0].sent;
      data = {store_memory.exists(address) ? store_memory[address] : 64'd0,
              store_memory.exists(address + 1) ? store_memory[address + 1] : 64'd0};
      flag = ecc_flag.exists(address) ? ecc_flag[address] : 0;
      // The flipped bit is drawn once, since a compound assignment may evaluate its index twice.
      if (flag == 2) begin
        int bit_position;
        bit_position = $urandom_range(0, 127);
        data[bit_position] = !data[bit_position];
      end
      read_data_valid <= 1'b1;
      read_data <= '{data: data, tag: pending_reads[0].tag,
                     last: pending_reads[0].sent + 1 == pending_reads[0].beats,
                     corrected: flag == 1, uncorrectable: flag == 2};
      pending_reads[0].sent++;
      if (pending_reads[0].sent == pending_reads[0].beats) begin
        void'(pending_reads.pop_front());
        if (read_serial && pending_reads.size() > 0 && pending_reads[0].due < cycle + longint'(read_latency))
          pending_reads[0].due = cycle + longint'(read_latency);
      end
    end else
      read_data_valid <= 1'b0;

    read_ready <= !reset && sram_down == 0 && !recovering && !sram_reset_request &&
                  pending_reads.size() < 15 && $urandom_range(0, 99) >= read_stall;
  end

  // ---------------------------------------------------------------------------------------
  // Fetch limit at the store port. A read is out from the cycle the store takes it until its
  // last beat or its failure. A deferred fetch waits while two reads are out by a count a cycle
  // old, which leaves at most two reads ahead of a deferred read when the store takes it.

  typedef struct {
    int tag;
    bit resend;
    bit started;
    int deferred_ahead;
  } read_out_t;

  read_out_t reads_out[$];
  longint store_cycle = 0;
  longint resend_arrival [int];            // by tag
  int out_before = 0, out_earlier = 0;     // reads out one and two cycles back
  bit ready_before = 0, ready_earlier = 0;
  bit fetch_phase = 0;
  int fetch_bound = 0;                     // cycles from a resend's arrival to its first beat

  // misses of each check, over the whole run
  int crowded_fetches = 0, early_fetches = 0, late_resends = 0;

  // what the fetch limit phase reached
  int limit_cycles = 0, most_out = 0, most_deferred = 0, resends_timed = 0, resends_behind = 0;
  int slowest_resend = 0;

  always @(posedge clk) begin
    int out_now, deferred_now;
    out_now = reads_out.size();
    deferred_now = 0;
    foreach (reads_out[i])
      deferred_now += int'(!reads_out[i].resend);
    store_cycle++;

    if (resend_valid && resend_ready)
      resend_arrival[int'(resend_request.tag)] = store_cycle;

    // beats and failures end the oldest read
    if (read_data_valid && read_data_ready && reads_out.size() > 0) begin
      if (!reads_out[0].started && reads_out[0].resend && resend_arrival.exists(reads_out[0].tag)) begin
        int waited;
        waited = int'(store_cycle - resend_arrival[reads_out[0].tag]);
        if (fetch_phase) begin
          check(waited <= fetch_bound,
                $sformatf("resend tag %0d: first beat %0d cycles after its request, %0d deferred reads ahead",
                          reads_out[0].tag, waited, reads_out[0].deferred_ahead));
          late_resends += int'(waited > fetch_bound);
          resends_timed++;
          resends_behind += int'(reads_out[0].deferred_ahead > 0);
          slowest_resend = waited > slowest_resend ? waited : slowest_resend;
        end
        resend_arrival.delete(reads_out[0].tag);
      end
      reads_out[0].started = 1;
      if (read_data.last)
        void'(reads_out.pop_front());
    end
    if (read_failed && reads_out.size() > 0)
      void'(reads_out.pop_front());

    if (read_valid && read_ready) begin
      read_out_t read;
      int address;
      address = int'(read_request.addr);
      read.tag = tag_at_address.exists(address) ? tag_at_address[address] : -1;
      read.resend = read.tag >= 0 && jobs.exists(read.tag) && jobs[read.tag].resend;
      read.started = 0;
      read.deferred_ahead = deferred_now;
      if (!read.resend) begin
        check(out_now <= 2, $sformatf("deferred read taken with %0d reads out ahead of it", out_now));
        crowded_fetches += int'(out_now > 2);

        // With read_ready high in the two cycles before, the read was issued in the cycle before
        // it was taken, and the framer's count then can only be above the store's.
        if (ready_before && ready_earlier) begin
          check(out_earlier < 2, $sformatf("deferred read issued while %0d reads were out", out_earlier));
          early_fetches += int'(out_earlier >= 2);
        end
      end
      reads_out.push_back(read);
    end

    if (fetch_phase) begin
      most_out = out_now > most_out ? out_now : most_out;
      most_deferred = deferred_now > most_deferred ? deferred_now : most_deferred;
      limit_cycles += int'(out_now >= 2 && deferred_valid && !deferred_ready);
    end

    out_earlier = out_before;
    out_before = out_now;
    ready_earlier = ready_before;
    ready_before = read_ready;
    if (reset) begin
      reads_out.delete();
      resend_arrival.delete();
    end
  end

  // ---------------------------------------------------------------------------------------
  // Ports: a port opens at random, and a claimed port stays closed until its frame starts, as
  // in the scheduler. A claim must name a port that was open in one of the two cycles before
  // and had a frame waiting.

  bit [PORTS-1:0] claim_outstanding = '0;
  bit [PORTS-1:0] resend_flagged = '0;     // port_resend as the claim was made
  bit [PORTS-1:0] open_before = '0, open_earlier = '0;
  int claims = 0;

  always @(posedge clk) begin
    if (reset)
      claim_outstanding = '0;
    else
      for (int p = 0; p < PORTS; p++)
        if (port_claim[p]) begin
          claims++;
          check(open_before[p] || open_earlier[p], $sformatf("claim for port %0d, which was closed", p));
          check(port_waiting[p], $sformatf("claim for port %0d without a frame waiting", p));
          check(!claim_outstanding[p], $sformatf("second claim for port %0d before its frame", p));
          claim_outstanding[p] = 1;
          resend_flagged[p] = port_resend[p];
        end
    check($onehot0(port_claim), "at most one claim a cycle");
    open_earlier = open_before;
    open_before = port_open;
    for (int p = 0; p < PORTS; p++)
      port_open[p] <= !reset && !port_blocked[p] && !claim_outstanding[p] && !port_claim[p] &&
                      $urandom_range(0, 99) >= port_closed;
  end

  // ---------------------------------------------------------------------------------------
  // Output monitors

  typedef struct {
    bytes_t data;
    frame_meta_t meta;
    bit resend;
  } frame_seen_t;

  frame_seen_t frames_seen[$];
  int last_resend_order [PORTS] = '{default: -1};
  int last_deferred_order [PORTS] = '{default: -1};
  frame_seen_t frame_building;
  bit building = 0;

  always @(posedge clk) begin
    frame_ready <= $urandom_range(0, 99) >= frame_stall;
    completion_ready <= $urandom_range(0, 99) >= completion_stall;

    if (reset) begin
      building = 0;
      frame_building.data.delete();
    end else if (frame_valid && frame_ready) begin
      if (!building) begin
        check(claim_outstanding[frame_meta.port], $sformatf("frame for port %0d without a claim", frame_meta.port));
        check(!frame_resend || resend_flagged[frame_meta.port],
              $sformatf("resend for port %0d claimed without port_resend", frame_meta.port));
        claim_outstanding[frame_meta.port] = 0;
        frame_building.meta = frame_meta;
        frame_building.resend = frame_resend;
        frame_building.data.delete();
        building = 1;
      end else
        check(frame_meta == frame_building.meta && frame_resend == frame_building.resend,
              "frame metadata held for the whole frame");
      for (int i = 0; i < 16; i++)
        frame_building.data.push_back(frame_data[127 - 8*i -: 8]);
      beats_out++;
      if (frame_last) begin
        frames_seen.push_back(frame_building);
        building = 0;
      end
    end

    if (!reset && completion_valid && completion_ready) begin
      int tag;
      tag = int'(completion.tag);
      completions++;
      if (!jobs.exists(tag) || !jobs[tag].accepted)
        check(0, $sformatf("completion for tag %0d that is not outstanding", tag));
      else begin
        job_t job;
        job = jobs[tag];
        check(completion.outcome == job.expected,
              $sformatf("tag %0d %s: outcome %s, expected %s (%s)", tag, job.variant.name(),
                        completion.outcome.name(), job.expected.name(), job.note));
        check(completion.resend == job.resend && completion.esn == job.request.esn &&
              completion.packet_index == job.request.packet_index &&
              completion.destination == job.request.destination &&
              completion.port == job.request.port,
              $sformatf("tag %0d completion fields", tag));
        if (completion.outcome == FRAMER_SENT) begin
          // Frames and their completions keep one order, a frame ahead of its completion. At
          // a port, resends and deferred frames each leave in request order.
          check(frames_seen.size() > 0, $sformatf("tag %0d: its frame went out ahead of its completion", tag));
          if (frames_seen.size() > 0) begin
            frame_seen_t seen;
            bit same;
            int beats;
            seen = frames_seen.pop_front();
            frames_out++;
            beats = (job.frame.size() + 15) / 16;
            same = seen.data.size() == 16 * beats;
            for (int i = 0; same && i < 16 * beats; i++)
              same = seen.data[i] == (i < job.frame.size() ? job.frame[i] : 8'd0);
            check(same, $sformatf("tag %0d %s: frame bit for bit (%0d bytes, %0d seen)", tag,
                                  job.variant.name(), job.frame.size(), seen.data.size()));
            if (job.resend)
              check(job.order > last_resend_order[job.request.port],
                    $sformatf("tag %0d: resend %0d at port %0d after %0d", tag, job.order, job.request.port,
                              last_resend_order[job.request.port]));
            else
              check(job.order > last_deferred_order[job.request.port],
                    $sformatf("tag %0d: deferred %0d at port %0d after %0d", tag, job.order, job.request.port,
                              last_deferred_order[job.request.port]));
            if (job.resend)
              last_resend_order[job.request.port] = job.order;
            else
              last_deferred_order[job.request.port] = job.order;
            check(seen.meta.port == job.request.port &&
                  seen.meta.destination == job.request.destination &&
                  seen.meta.slot == job.request.esn[SLOT_W-1:0] &&
                  seen.meta.length == job.request.frame_bytes && seen.resend == job.resend,
                  $sformatf("tag %0d frame metadata", tag));
          end
        end
        jobs.delete(tag);
      end
    end
  end

  // Nothing crosses a port while the framer is in reset.
  // Registered valid outputs clear in the first cycle of a reset, and every consumer is in the
  // same reset, so they are checked from the second cycle on.
  bit reset_seen = 0;

  always @(posedge clk) begin
    reset_seen <= framer_reset;
    if (framer_reset)
      check(!resend_ready && !deferred_ready && (!reset_seen || !read_valid && !frame_valid && !completion_valid),
            $sformatf("no transfer while in reset: ready %b %b, valid %b %b %b", resend_ready, deferred_ready,
                      read_valid, frame_valid, completion_valid));
  end

  // ---------------------------------------------------------------------------------------
  // Phases

  function automatic int outstanding();
    int count = 0;
    foreach (jobs[tag])
      count++;
    return count;
  endfunction

  function automatic int outstanding_at(input int port, input bit other_ports);
    int count = 0;
    foreach (jobs[tag])
      if ((int'(jobs[tag].request.port) == port) != other_ports)
        count++;
    return count;
  endfunction

  task automatic wait_idle(input int limit, input string phase);
    int waited = 0;
    while ((outstanding() > 0 || resend_jobs.size() > 0 || deferred_jobs.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(outstanding() == 0, $sformatf("%s: every request completed (%0d left)", phase, outstanding()));
    foreach (jobs[tag])
      if (failed < 40)
        $display("  left: tag %0d %s accepted %0d resend %0d", tag, jobs[tag].variant.name(), jobs[tag].accepted, jobs[tag].resend);
    check(frames_seen.size() == 0, $sformatf("%s: no frame without a completion", phase));
  endtask

  localparam int FETCH_RESENDS = 30;
  localparam int FETCH_LARGEST_CHUNK = 480;
  localparam int FETCH_LARGEST_READ = 1 + (FRAME_HEADER_BYTES + FETCH_LARGEST_CHUNK + 15) / 16;
  bit fetch_feeding = 0;

  task automatic phase_start(input string name);
    $display("%0t phase %s", $time, name);
  endtask

  task automatic set_knobs(input int latency, input int stall_read, input int gap_beat,
                           input int stall_frame, input int stall_completion, input int gap_request);
    read_latency = latency;
    read_stall = stall_read;
    beat_gap = gap_beat;
    frame_stall = stall_frame;
    completion_stall = stall_completion;
    request_gap = gap_request;
  endtask

  initial begin
    int start_cycle, start_beats, deferred_ahead, last_resend;
    int lost_tags[$];

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    // one at a time
    phase_start("one at a time");
    set_knobs(0, 0, 0, 0, 0, 0);     // a store answering in the cycle after the read
    for (int i = 0; i < 4; i++) begin
      add_job(1, GOOD, random_chunk());
      wait_idle(2000, "single resend");
      add_job(0, GOOD, random_chunk());
      wait_idle(2000, "single deferred");
    end
    add_job(1, GOOD, 8);
    add_job(0, GOOD, 1440);
    add_job(1, GOOD_CHECKSUM_FFFF, 512);
    add_job(0, DIRTY_PAD, 8 * 21);
    wait_idle(4000, "sizes");

    // every variant on both streams, back to back
    phase_start("variants");
    for (int v = 0; v < VARIANTS; v++) begin
      add_job(1, variant_t'(v), random_chunk());
      add_job(0, variant_t'(v), random_chunk());
    end
    wait_idle(20000, "variants");

    // back-to-back largest frames, no stalls: the framer must keep up with the store
    phase_start("back to back");
    set_knobs(4, 0, 0, 0, 0, 0);
    start_cycle = int'(cycle);
    start_beats = beats_out;
    for (int i = 0; i < 24; i++)
      add_job(i % 3 == 0, GOOD, 1440);
    wait_idle(10000, "back to back");
    $display("back to back: %0d beats out in %0d cycles", beats_out - start_beats, int'(cycle) - start_cycle);
    check(100 * (beats_out - start_beats) >= 85 * (int'(cycle) - start_cycle),
          $sformatf("back to back: %0d beats out in %0d cycles", beats_out - start_beats,
                    int'(cycle) - start_cycle));

    // resends ahead of deferred fetches: deferred requests wait with the store stalled,
    // then resends arrive, and only the two reads already in the read slice may go first
    phase_start("priority");
    set_knobs(4, 100, 0, 0, 0, 0);
    issued_kinds.delete();
    for (int i = 0; i < 6; i++)
      add_job(0, GOOD, 64);
    repeat (30) @(posedge clk);
    for (int i = 0; i < 4; i++)
      add_job(1, GOOD, 64);
    repeat (30) @(posedge clk);
    read_stall = 0;
    wait_idle(5000, "priority");
    deferred_ahead = 0;
    last_resend = -1;
    foreach (issued_kinds[i])
      if (issued_kinds[i] == 1)
        last_resend = i;
    for (int i = 0; i < last_resend; i++)
      if (issued_kinds[i] == 0)
        deferred_ahead++;
    check(issued_kinds.size() == 10 && last_resend >= 0 && deferred_ahead <= 2,
          $sformatf("priority: %0d deferred reads ahead of the last resend", deferred_ahead));

    // fetch limit: a store serving one read at a time after a long wait, a steady stream of
    // deferred fetches, and resends arriving one at a time behind them
    phase_start("fetch limit");
    set_knobs(48, 0, 0, 0, 0, 0);
    read_serial = 1;
    fetch_phase = 1;
    fetch_feeding = 1;

    // With at most three reads ahead, each served in the latency plus its beats, the resend's
    // own read waits its latency after them. 16 cycles cover the request and read slices.
    fetch_bound = 16 + 3 * (read_latency + FETCH_LARGEST_READ + 2) + read_latency + 2;
    fork
      while (fetch_feeding) begin
        if (deferred_jobs.size() < 4)
          add_job(0, GOOD, 8 * $urandom_range(20, FETCH_LARGEST_CHUNK / 8));
        @(posedge clk);
      end
      begin
        repeat (400) @(posedge clk);
        for (int i = 0; i < FETCH_RESENDS; i++) begin
          int tag, waited;
          tag = next_tag;
          add_job(1, GOOD, 8 * $urandom_range(20, FETCH_LARGEST_CHUNK / 8));
          waited = 0;
          while (jobs.exists(tag) && waited < 20000) begin
            @(posedge clk);
            waited++;
          end
          repeat ($urandom_range(50, 300)) @(posedge clk);
        end
        fetch_feeding = 0;
      end
    join
    wait_idle(20000, "fetch limit");
    fetch_phase = 0;
    read_serial = 0;
    $display("fetch limit: at most %0d reads out, %0d of them deferred, %0d cycles at the limit with a fetch waiting",
             most_out, most_deferred, limit_cycles);
    $display("fetch limit: %0d resends, %0d behind deferred reads, slowest %0d cycles against %0d", resends_timed,
             resends_behind, slowest_resend, fetch_bound);
    check(most_out >= 2 && limit_cycles >= 1000,
          $sformatf("fetch limit reached: %0d reads out at most, %0d cycles", most_out, limit_cycles));
    check(resends_timed == FETCH_RESENDS && resends_behind >= FETCH_RESENDS / 2,
          $sformatf("fetch limit: %0d resends timed, %0d behind deferred reads", resends_timed, resends_behind));

    // a port that stays closed holds back only its own frames
    phase_start("closed port");
    set_knobs(6, 0, 0, 0, 0, 0);
    port_blocked[2] = 1'b1;
    job_port = 2;
    for (int i = 0; i < 4; i++)
      add_job(i % 2 == 0, GOOD, 1440);
    for (int i = 0; i < 40; i++) begin
      job_port = 3 + $urandom_range(0, 3);
      job_port = job_port == 6 ? 0 : job_port == 7 ? 1 : job_port;
      add_job(i % 3 == 0, GOOD, random_chunk());
    end
    job_port = -1;
    start_cycle = int'(cycle);
    while (outstanding_at(2, 1) > 0 && int'(cycle) - start_cycle < 20000)
      @(posedge clk);
    check(outstanding_at(2, 1) == 0,
          $sformatf("closed port: %0d requests for the open ports left", outstanding_at(2, 1)));
    check(outstanding_at(2, 0) == 4,
          $sformatf("closed port: %0d of its 4 requests still held", outstanding_at(2, 0)));
    port_blocked[2] = 1'b0;
    wait_idle(10000, "closed port");

    // stalls everywhere, mixed variants, ports often closed
    phase_start("stalls");
    set_knobs(20, 30, 30, 50, 50, 30);
    port_closed = 50;
    for (int i = 0; i < 200; i++)
      add_job($urandom_range(0, 1), $urandom_range(0, 2) == 0 ? variant_t'($urandom_range(0, VARIANTS - 1)) : GOOD,
              random_chunk());
    wait_idle(100000, "stalls");

    // a full buffer: long store latency and a slow scheduler
    phase_start("full buffer");
    set_knobs(60, 0, 0, 90, 0, 0);
    port_closed = 0;
    for (int i = 0; i < 16; i++)
      add_job(i % 2 == 0, GOOD, 1440);
    wait_idle(100000, "full buffer");

    // sram reset in the middle of a frame, with more reads outstanding
    phase_start("sram reset mid-frame");
    set_knobs(10, 0, 0, 0, 0, 0);
    failed_reads = 0;
    for (int i = 0; i < 4; i++)
      add_job(1, GOOD, 1440);
    while (!(pending_reads.size() > 0 && pending_reads[0].sent >= 40))
      @(posedge clk);
    sram_reset_request = 1;
    repeat (5) @(posedge clk);
    add_job(0, GOOD, 64);               // waits in the read slice for the reset to end
    expect_read_after_reset = 1;
    while (!ready_again)
      @(posedge clk);
    expect_read_after_reset = 0;
    check(resend_ready && deferred_ready, "requests accepted in the first cycle after the sram reset");
    add_job(1, GOOD, 1440);
    add_job(0, CORRECTED, 800);
    wait_idle(20000, "sram reset");
    check(failed_reads >= 2, $sformatf("sram reset failed %0d reads", failed_reads));

    // sram reset while a read is waiting for its latency
    phase_start("sram reset before data");
    set_knobs(40, 0, 0, 0, 0, 0);
    failed_reads = 0;
    add_job(0, GOOD, 640);
    add_job(1, GOOD, 640);
    while (pending_reads.size() < 2)
      @(posedge clk);
    sram_reset_request = 1;
    wait_idle(20000, "sram reset before data");
    check(failed_reads == 2, $sformatf("sram reset before data failed %0d reads", failed_reads));

    // core reset in mid-traffic, with a request on each stream waiting in the first cycle after it
    phase_start("core reset");
    set_knobs(6, 10, 10, 20, 20, 0);
    start_beats = beats_out;
    for (int i = 0; i < 12; i++)
      add_job(i % 2, GOOD, random_chunk());
    while (beats_out < start_beats + 60)
      @(posedge clk);
    reset <= 1'b1;
    repeat (2 + 2 * RESET_COPIES) @(posedge clk);
    lost_tags.delete();
    foreach (jobs[tag])
      if (jobs[tag].accepted)
        lost_tags.push_back(tag);
    foreach (lost_tags[i])
      jobs.delete(lost_tags[i]);
    add_job(1, GOOD, 200);
    add_job(0, GOOD, 200);
    repeat (3) @(posedge clk);
    frames_seen.delete();
    reset <= 1'b0;
    repeat (2 + 2 * RESET_COPIES) @(posedge clk);
    check(first_cycle_offered == 2 && first_cycle_accepted == 2,
          $sformatf("both streams accepted in the first cycle after a core reset (%0d of %0d)",
                    first_cycle_accepted, first_cycle_offered));
    wait_idle(50000, "core reset");

    // long random run with sram resets
    phase_start("random");
    set_knobs(12, 20, 20, 30, 20, 40);
    port_closed = 30;
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 60; i++)
        add_job($urandom_range(0, 1), $urandom_range(0, 3) == 0 ? variant_t'($urandom_range(0, VARIANTS - 1)) : GOOD,
                random_chunk());
      repeat ($urandom_range(200, 2000)) @(posedge clk);
      if (round % 2 == 1)
        sram_reset_request = 1;
      wait_idle(200000, $sformatf("random round %0d", round));
    end

    $display("%0d requests completed, %0d frames out, %0d beats, %0d claims", completions, frames_out, beats_out,
             claims);
    $display("fetch limit misses: %0d crowded, %0d early, %0d late", crowded_fetches, early_fetches, late_resends);
    check(claim_outstanding == '0, $sformatf("claims without their frames: %b", claim_outstanding));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "resend_framer unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
