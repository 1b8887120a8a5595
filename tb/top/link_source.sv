// Front-end link: fragments in 8b/10b, four bits per detector clock cycle
`timescale 1ns/1fs
module link_source
  import evb_pkg::*;
  import evb_model_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic detector_clock,
  output logic line
);

  localparam real NOMINAL_PERIOD = 1000.0 / 75.0;

  localparam int STATE_IDLE  = 0;
  localparam int STATE_FRAME = 1;

  // Timing: a fixed phase within one bit plus a slow triangular drift
  real phase, drift_amplitude, drift_period, last_edge, bit_time;

  // Symbol state
  encoder_8b10b encoder;
  crc32_engine crc;
  int state, position, commas_owed;
  logic [31:0] crc_value;
  logic [9:0] symbol;
  int bits_left;

  initial begin
    encoder = new;
    crc = new;
    state = STATE_IDLE;
    commas_owed = 0;
    phase = (0.1 + 0.8 * ((LINK * 37) % 16) / 16.0) * NOMINAL_PERIOD / 4.0;
    drift_amplitude = 0.0;
    drift_period = 20000.0;
    last_edge = -1.0;
    bit_time = NOMINAL_PERIOD / 4.0;
    line = 1'b0;
    symbol = encoder.encode(K28_5, 1);
    bits_left = (LINK * 3) % 10 + 1;
  end

  function automatic void set_drift(input real amplitude, input real period);
    drift_amplitude = amplitude;
    drift_period = period;
  endfunction

  function automatic real phase_at(input real now);
    real cycle, triangle, value;
    cycle = now / drift_period;
    cycle = cycle - $floor(cycle);
    triangle = cycle < 0.5 ? 4.0 * cycle - 1.0 : 3.0 - 4.0 * cycle;
    value = phase + drift_amplitude * triangle;
    if (value < 0.05 * bit_time) value = 0.05 * bit_time;
    if (value > 0.9 * bit_time) value = 0.9 * bit_time;
    return value;
  endfunction

  // Fragment bytes: SOF, header, payload, CRC, EOF
  function automatic logic [7:0] fragment_byte(input int index);
    int length, head;
    logic [63:0] header;
    head = queue_head[LINK];
    length = queue_length[LINK][head];
    header = {queue_event[LINK][head], 16'(length), queue_flags[LINK][head]};
    if (index < 8) return header[63 - 8 * index -: 8];
    return payload_byte(LINK, queue_event[LINK][head], index - 8);
  endfunction

  function automatic logic [9:0] next_symbol();
    int length, head, kind;
    logic [7:0] value;

    head = queue_head[LINK];
    kind = queue_kind[LINK][head];

    if (commas_owed > 0) begin
      commas_owed--;
      return encoder.encode(K28_5, 1);
    end

    if (state == STATE_IDLE) begin
      if (head == queue_tail[LINK] || $realtime < queue_start[LINK][head]) return encoder.encode(K28_5, 1);
      state = STATE_FRAME;
      link_active[LINK] = 1;
      position = 0;
      crc = new;
      return encoder.encode(K27_7, 1);
    end

    length = queue_length[LINK][head];
    if (position < 8 + length) begin
      value = fragment_byte(position);
      crc.add(value);
      position++;
      return encoder.encode(value, 0);
    end

    if (position < 12 + length) begin
      if (position == 8 + length) begin
        crc_value = crc.result();
        if (kind == FRAGMENT_CRC_ERROR) crc_value[0] = !crc_value[0];
      end
      value = crc_value[8 * (position - 8 - length) +: 8];
      position++;
      if (kind == FRAGMENT_CODE_ERROR && position == 10 + length) return encoder.code_violation();
      return encoder.encode(value, 0);
    end

    // EOF, then at least one comma
    link_sent[LINK]++;
    if (kind == FRAGMENT_CRC_ERROR) link_sent_crc[LINK]++;
    if (kind == FRAGMENT_CODE_ERROR) link_sent_code[LINK]++;
    queue_head[LINK] = (head + 1) % LINK_QUEUE;
    state = STATE_IDLE;
    link_active[LINK] = 0;
    commas_owed = 1;
    return encoder.encode(K29_7, 1);
  endfunction

  function automatic logic next_bit();
    if (bits_left == 0) begin
      symbol = next_symbol();
      bits_left = 10;
    end
    bits_left--;
    return symbol[bits_left];
  endfunction

  // Clock return: drop the fragment in progress and send the comma burst
  function automatic void clock_returned();
    if (state == STATE_FRAME) begin
      link_cut[LINK]++;
      queue_head[LINK] = (queue_head[LINK] + 1) % LINK_QUEUE;
      state = STATE_IDLE;
      link_active[LINK] = 0;
    end
    commas_owed = 80;
    bits_left = 0;
  endfunction

  // Four bits per detector clock cycle
  always @(posedge detector_clock) begin
    real now;
    now = $realtime;
    if (last_edge >= 0.0) begin
      if (now - last_edge > 1.5 * NOMINAL_PERIOD) clock_returned();
      else bit_time = (now - last_edge) / 4.0;
    end
    last_edge = now;

    #(phase_at(now));
    line = next_bit();
    #(bit_time);
    line = next_bit();
    #(bit_time);
    line = next_bit();
    #(bit_time);
    line = next_bit();
  end

endmodule
