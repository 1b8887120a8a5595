// Table-driven CRC-32, 8b/10b and payload helpers of the full-rate testbench
package fullrate_pkg;

  // CRC-32, reflected, one table step per byte
  bit [31:0] crc_table [256];

  function automatic void crc_table_fill();
    bit [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = 32'(i);
      for (int b = 0; b < 8; b++) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[i] = value;
    end
  endfunction

  function automatic bit [31:0] crc_step(input bit [31:0] state, input bit [7:0] data);
    return (state >> 8) ^ crc_table[(state[7:0] ^ data)];
  endfunction

  // 8b/10b, symbol bits {a,b,c,d,e,i,f,g,h,j} with a sent first. The tables hold the code
  // for a negative running disparity ahead of each sub-block.
  localparam bit [5:0] CODE_6B [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam bit [3:0] DATA_4B [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam bit [3:0] CONTROL_4B [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};

  // code and disparity after it, by {control, negative disparity, byte}
  bit [9:0] code_table [1024];
  bit negative_after [1024];

  function automatic int ones(input bit [5:0] value);
    int count = 0;
    for (int i = 0; i < 6; i++) count += value[i];
    return count;
  endfunction

  function automatic void code_table_fill();
    bit [5:0] six;
    bit [3:0] four;
    bit negative, control;
    bit [7:0] value;
    for (int index = 0; index < 1024; index++) begin
      control = index[9];
      negative = index[8];
      value = index[7:0];

      six = (control && value[4:0] == 5'd28) ? 6'b001111 : CODE_6B[value[4:0]];
      if ((ones(six) != 3 || six == 6'b111000) && !negative) six = ~six;
      if (ones(six) != 3) negative = !negative;

      four = control ? CONTROL_4B[value[7:5]] : DATA_4B[value[7:5]];
      if (!control && value[7:5] == 3'd7) begin
        if (negative && (value[4:0] == 17 || value[4:0] == 18 || value[4:0] == 20)) four = 4'b0111;
        if (!negative && (value[4:0] == 11 || value[4:0] == 13 || value[4:0] == 14)) four = 4'b0111;
      end
      if (!negative && (control || ones({2'b00, four}) != 2 || four == 4'b1100)) four = ~four;
      if (ones({2'b00, four}) != 2) negative = !negative;

      code_table[index] = {six, four};
      negative_after[index] = negative;
    end
  endfunction

  // Fragment payload, a hash of link, event number and offset
  function automatic bit [7:0] payload_byte(input int link, input bit [31:0] event_number, input int offset);
    bit [31:0] value;
    value = event_number * 32'h9E37_79B1 ^ (link + 1) * 32'h85EB_CA6B ^ (offset + 1) * 32'hC2B2_AE35;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value[7:0] ^ value[23:16];
  endfunction

  function automatic bit [31:0] mix(input bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    return value ^ (value >> 16);
  endfunction

  function automatic bit serial_less(input bit [31:0] a, input bit [31:0] b);
    bit [31:0] difference;
    difference = b - a;
    return difference != 0 && !difference[31];
  endfunction

endpackage
