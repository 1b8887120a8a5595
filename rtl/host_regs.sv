// Host register block. The QSPI slave turns host transactions into register
// reads and writes. Configuration lives in flops, and a copy of every
// read-write register sits in the table EBR beside the destination and assign
// tables, so that reads come from the EBR instead of a wide multiplexer. The
// 128 event counters are small pending counts that a sweep folds, one per
// cycle, into a second EBR; a counter read folds that counter first. Every
// read starts from a local copy of the bus address and its registered decode,
// so no decode or RAM address runs straight from the QSPI slave. The assign
// table entries of both banks are kept here for reads and for judging writes
// against the bank state that the merger reports.
module host_regs
  import evb_pkg::*;
#(
  parameter bit RESET_COPIES = 1'b0   // 1 in the device, where the reset input is the core reset
) (
  input  logic clk,                 // core
  input  logic reset,

  // QSPI slave pins, oversampled
  input  logic qspi_sck,
  input  logic qspi_cs_n,
  input  logic [3:0] qspi_io_in,
  output logic [3:0] qspi_io_out,
  output logic [3:0] qspi_io_oe,

  // MDIO master
  output logic mdc,
  input  logic mdio_in,
  output logic mdio_out,
  output logic mdio_oe,

  // configuration
  output evb_config_t config_out,
  output logic table_write_valid,
  output table_write_t table_write,
  output logic [1:0][6:0] table_length,      // 1 to 64, bank 1 in [1]
  output logic [1:0] table_weighted,
  output logic table_switch_request,         // one pulse
  output logic full_reset_request,           // host full reset, one pulse
  output logic sram_reset_request,           // host sram side reset, one pulse
  output logic [1:0] link_reset_request,     // left, right
  output logic [PORTS-1:0] tx_reset_request,
  output logic [PORTS-1:0] rx_reset_request,
  output logic host_interrupt_n,

  // status and counters from the units
  input  logic [31:0] status,
  input  logic [12:0] index_used,
  input  logic [STORE_ADDR_W:0] store_used,
  input  logic [DEFERRED_W-1:0] deferred_events,
  input  logic [31:0] resume_event,
  input  logic [31:0] outage_cycles,
  input  logic [LINKS-1:0][6:0] delay_tap,
  input  logic [LINKS-1:0] link_aligned,
  input  logic [LINKS-1:0] link_wait_set,
  input  table_status_t table_status,
  input  logic [31:0] switch_esn,
  input  logic switch_taken,
  input  logic count_whole_request,
  input  logic [COUNTERS-1:0] count_pulses    // one increment each, COUNT_* map
);

  localparam logic [31:0] VERSION = 32'h0002_0000;
  localparam int INTERRUPTS = 5;

  // Reset copies. In the device the bus side, the configuration flops, the port addresses and
  // the event counters each take their own copy of the core reset, two registers from it, so
  // that no reset net spans the unit. A testbench drives them all.
  logic bus_reset, config_reset, address_reset, counter_reset;

  if (RESET_COPIES) begin : g_reset_copies
    reset_pipe bus_copy (.clk, .reset_in(reset), .reset_out(bus_reset));
    reset_pipe config_copy (.clk, .reset_in(reset), .reset_out(config_reset));
    reset_pipe address_copy (.clk, .reset_in(reset), .reset_out(address_reset));
    reset_pipe counter_copy (.clk, .reset_in(reset), .reset_out(counter_reset));
  end else begin : g_reset_shared
    assign {bus_reset, config_reset, address_reset, counter_reset} = {4{reset}};
  end

  // register bus from the QSPI slave
  logic bus_write_valid, bus_read_request, read_valid;
  logic [15:0] bus_write_address, bus_read_address;
  logic [31:0] bus_write_data, read_data;

  qspi_slave qspi (
    .clk, .reset(bus_reset),
    .sck(qspi_sck), .cs_n(qspi_cs_n), .io_in(qspi_io_in), .io_out(qspi_io_out), .io_oe(qspi_io_oe),
    .write_valid(bus_write_valid), .write_address(bus_write_address), .write_data(bus_write_data),
    .read_request(bus_read_request), .read_address(bus_read_address), .read_valid, .read_data
  );

  // Reads start from this copy of the bus request. It and the decode below
  // cost a cycle each, which the QSPI slave has to spare, and keep the
  // slave's address off the decoders and RAM ports across the die.
  logic read_request;
  logic [15:0] read_address;

  always_ff @(posedge clk) begin
    read_request <= bus_read_request;
    if (bus_read_request)
      read_address <= bus_read_address;
    if (bus_reset)
      read_request <= 1'b0;
  end

  // Run epoch: survives core resets, cleared only by configuration. It steps in the cycle after
  // the reset copies release, which it sees through registers of its own that start at zero,
  // because the copies themselves may power up in any state.
  localparam int RESET_DELAY = RESET_COPIES ? 2 : 0;

  /* verilator lint_off PROCASSINIT */
  logic [7:0] run_epoch = 8'd0;
  logic [RESET_DELAY:0] reset_history = '0;
  /* verilator lint_on PROCASSINIT */
  logic [RESET_DELAY+1:0] reset_seen;

  assign reset_seen = {reset_history, reset};

  always_ff @(posedge clk) begin
    reset_history <= reset_seen[RESET_DELAY:0];
    if (reset_seen[RESET_DELAY+1] && !reset_seen[RESET_DELAY])
      run_epoch <= run_epoch + 1'b1;
  end

  // Read-write registers below 0x0040 and their value as read back: the field
  // bits only, MTU and ASSIGN_LENGTH clamped. Port word 3 does not exist.
  // ASSIGN_LENGTH reads the active bank's length live.
  function automatic logic read_write_register(input logic [15:0] address);
    if (address[15:6] != '0) return 1'b0;
    if (address[5]) return address[4:2] < 3'(PORTS) && address[1:0] != 2'd3;
    return address[4:0] == 5'h02 || address[4:0] == 5'h04 || address[4:0] == 5'h05 ||
           (address[4:0] >= 5'h07 && address[4:0] <= 5'h0F) ||
           address[4:0] == 5'h11 || address[4:0] == 5'h13 || address[4:0] == 5'h1B;
  endfunction

  function automatic logic [31:0] field_value(input logic [5:0] address, input logic [31:0] value);
    if (address[5])
      return address[1:0] == 2'd0 ? {16'd0, value[15:0]} : value;
    case (address[4:0])
      5'h02:   return {31'd0, value[0]};
      5'h04:   return {16'd0, value[15:0]};
      5'h05:   return value[31:11] != '0 || value[10:0] > 11'(MTU_MAX) ? 32'(MTU_MAX)
                    : value[10:0] < 11'(MTU_MIN) ? 32'(MTU_MIN) : value;
      5'h06:   return value[31:7] != '0 || value[6:0] > 7'(ASSIGN_ENTRIES) ? 32'(ASSIGN_ENTRIES)
                    : value[6:0] == '0 ? 32'd1 : value;
      5'h09,
      5'h0A:   return {8'd0, value[23:0]};
      5'h0B,
      5'h0D:   return {10'd0, value[STORE_ADDR_W:0]};
      5'h0C,
      5'h0E:   return {19'd0, value[12:0]};
      5'h11:   return {29'd0, value[2:0]};
      5'h13:   return {27'd0, value[INTERRUPTS-1:0]};
      5'h1B:   return {19'd0, value[DEFERRED_W-1:0]};
      default: return value;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [5:0] address);
    case (address)
      6'h04:   return 32'h0000_FFFF;
      6'h05:   return 32'd1500;
      6'h06:   return 32'd1;
      6'h09:   return 32'd7500;
      6'h0A:   return 32'd75000;
      6'h0B:   return 32'd1957888;
      6'h0C:   return 32'd4031;
      6'h0D:   return 32'd2088960;
      6'h0E:   return 32'd4095;
      6'h0F:   return 32'hC000_C001;
      6'h11:   return 32'd2;
      6'h1B:   return 32'd48;
      default: return 32'd0;
    endcase
  endfunction

  // Writes are taken one cycle late, with their region decoded, so that no
  // address compare sits in front of the table port.
  logic write_valid, destination_write, assign_write, register_write, refused_write;
  logic entry_write, length_write, length_named;
  logic [15:0] write_address;
  logic [31:0] write_data, written;
  logic [6:0] written_length;
  logic [4:0] written_weight;
  logic [3:0] written_weight_less;        // weight - 1, as the weight copy holds it
  logic bus_destination_write, bus_refused_write;

  function automatic logic [4:0] weight_value(input logic [4:0] weight);
    return weight == '0 ? 5'd1 : weight > 5'd16 ? 5'd16 : weight;
  endfunction

  // A control word with port 6 or 7 is refused whole, so the entry keeps its
  // old words and nothing goes to the units.
  assign bus_destination_write = bus_write_valid && bus_write_address[15:8] == 8'h01;
  assign bus_refused_write     = bus_destination_write && bus_write_address[1:0] == 2'd3 &&
                                 bus_write_data[18:17] == 2'b11;

  always_ff @(posedge clk)
    if (bus_reset) begin
      write_valid       <= 1'b0;
      destination_write <= 1'b0;
      refused_write     <= 1'b0;
      assign_write      <= 1'b0;
      entry_write       <= 1'b0;
      length_write      <= 1'b0;
      register_write    <= 1'b0;
    end else begin
      write_valid       <= bus_write_valid;
      destination_write <= bus_destination_write && !bus_refused_write;
      refused_write     <= bus_refused_write;
      assign_write      <= bus_write_valid && bus_write_address[15:6] == 10'(REG_ASSIGN_BASE >> 6);
      entry_write       <= bus_write_valid && bus_write_address[15:7] == 9'(REG_TABLE_ENTRY_BASE >> 7);
      length_write      <= bus_write_valid && (bus_write_address == REG_ASSIGN_LENGTH ||
                                               bus_write_address[15:1] == 15'(REG_TABLE_LENGTH_BASE >> 1));
      register_write    <= bus_write_valid && read_write_register(bus_write_address);
    end

  always_ff @(posedge clk) begin
    write_address       <= bus_write_address;
    write_data          <= bus_write_data;
    written             <= field_value(bus_write_address[5:0], bus_write_data);
    written_length      <= 7'(field_value(6'h06, bus_write_data));
    written_weight      <= weight_value(bus_write_data[20:16]);
    written_weight_less <= 4'(weight_value(bus_write_data[20:16]) - 1'b1);
    length_named        <= bus_write_address != REG_ASSIGN_LENGTH;
  end

  // Bank state from the merger, registered here because the merger sits across the die. Writes
  // are judged against this copy. It follows the merger by two cycles, less than the time
  // between two bus writes, so a write is always judged as if it came before or after a
  // switch as a whole.
  table_status_t bank_state;
  logic [31:0] switch_esn_held;
  logic switch_taken_held, whole_request_held;

  always_ff @(posedge clk) begin
    bank_state         <= table_status;
    switch_esn_held    <= switch_esn;
    switch_taken_held  <= switch_taken;
    whole_request_held <= count_whole_request;
    if (bus_reset) begin
      bank_state         <= '0;
      switch_taken_held  <= 1'b0;
      whole_request_held <= 1'b0;
    end
  end

  // length writes, to a named bank or to the active one
  logic length_bank, length_refused;
  logic [1:0] bank_weighted;

  assign length_bank    = length_named ? write_address[0] : bank_state.active;
  assign length_refused = length_bank == bank_state.active ? bank_weighted[length_bank] : bank_state.pending;

  // configuration flops
  logic run_enable;
  logic [LINKS-1:0] link_enable;
  logic [10:0] mtu;
  logic [1:0][6:0] bank_length;
  logic [31:0] first_esn, first_event;
  logic load_first;
  logic [23:0] fragment_timeout, realign_timeout;
  logic [STORE_ADDR_W:0] throttle_store_level, stall_store_level;
  logic [12:0] throttle_index_level, stall_index_level;
  logic [DEFERRED_W-1:0] throttle_deferred_level;
  logic [15:0] data_udp_port, control_udp_port;
  logic [2:0] dead_link_timeouts;
  logic [INTERRUPTS-1:0] interrupt_status, interrupt_enable, interrupt_event;
  logic [PORTS-1:0][15:0] port_mac_high;
  logic [PORTS-1:0][31:0] port_mac_low, port_ip;
  logic [31:0] refused_record;
  logic entry_refused;
  logic [15:0] entry_address;

  always_ff @(posedge clk)
    if (config_reset) begin
      run_enable           <= 1'b0;
      link_enable          <= '1;
      mtu                  <= 11'd1500;
      bank_length          <= {7'd1, 7'd1};
      first_esn            <= '0;
      first_event          <= '0;
      load_first           <= 1'b0;
      fragment_timeout     <= 24'd7500;
      realign_timeout      <= 24'd75000;
      throttle_store_level <= 22'd1957888;
      throttle_index_level <= 13'd4031;
      throttle_deferred_level <= 13'd48;
      stall_store_level    <= 22'd2088960;
      stall_index_level    <= 13'd4095;
      data_udp_port        <= 16'hC000;
      control_udp_port     <= 16'hC001;
      dead_link_timeouts   <= 3'd2;
      interrupt_enable     <= '0;
      full_reset_request   <= 1'b0;
      sram_reset_request   <= 1'b0;
      link_reset_request   <= '0;
      tx_reset_request     <= '0;
      rx_reset_request     <= '0;
      refused_record       <= '0;
      table_switch_request <= 1'b0;
    end else begin
      load_first         <= 1'b0;
      full_reset_request <= 1'b0;
      sram_reset_request <= 1'b0;
      link_reset_request <= '0;
      tx_reset_request   <= '0;
      rx_reset_request   <= '0;
      table_switch_request <= write_valid && write_address == REG_TABLE_CONTROL && write_data[0];

      if (length_write && !length_refused)
        bank_length[length_bank] <= written_length;

      if (write_valid && write_address[15:5] == '0)
        case (write_address[4:0])
          5'h02: begin
            run_enable         <= write_data[0];
            full_reset_request <= write_data[1];
            link_reset_request <= write_data[3:2];
            sram_reset_request <= write_data[4];
            tx_reset_request   <= write_data[8 +: PORTS];
            rx_reset_request   <= write_data[16 +: PORTS];
          end
          5'h04: link_enable <= written[LINKS-1:0];
          5'h05: mtu <= written[10:0];
          5'h07: begin
            first_esn  <= written;
            load_first <= !run_enable;
          end
          5'h08: begin
            first_event <= written;
            load_first  <= !run_enable;
          end
          5'h09: fragment_timeout <= written[23:0];
          5'h0A: realign_timeout <= written[23:0];
          5'h0B: throttle_store_level <= written[STORE_ADDR_W:0];
          5'h0C: throttle_index_level <= written[12:0];
          5'h0D: stall_store_level <= written[STORE_ADDR_W:0];
          5'h0E: stall_index_level <= written[12:0];
          5'h0F: {data_udp_port, control_udp_port} <= written;
          5'h11: dead_link_timeouts <= written[2:0];
          5'h13: interrupt_enable <= written[INTERRUPTS-1:0];
          5'h1B: throttle_deferred_level <= written[DEFERRED_W-1:0];
          default: ;
        endcase

      if (refused_write || (length_write && length_refused))
        refused_record <= {1'b1, 15'd0, write_address};
      if (entry_refused)
        refused_record <= {1'b1, 15'd0, entry_address};
    end

  // port addresses
  always_ff @(posedge clk)
    if (address_reset) begin
      port_mac_high <= '0;
      port_mac_low  <= '0;
      port_ip       <= '0;
    end else if (write_valid && write_address[15:5] == 11'd1 && write_address[4:2] < 3'(PORTS))
      case (write_address[1:0])
        2'd0:    port_mac_high[write_address[4:2]] <= written[15:0];
        2'd1:    port_mac_low[write_address[4:2]] <= written;
        2'd2:    port_ip[write_address[4:2]] <= written;
        default: ;
      endcase

  port_address_t [PORTS-1:0] port_addresses;
  for (genvar p = 0; p < PORTS; p++) begin : g_port_address
    assign port_addresses[p].mac = {port_mac_high[p], port_mac_low[p]};
    assign port_addresses[p].ip  = port_ip[p];
  end

  always_comb begin
    config_out.run_enable           = run_enable;
    config_out.link_enable          = link_enable;
    config_out.mtu                  = mtu;
    config_out.assign_length        = bank_length[bank_state.active];
    config_out.first_esn            = first_esn;
    config_out.first_event          = first_event;
    config_out.load_first           = load_first;
    config_out.fragment_timeout     = fragment_timeout;
    config_out.realign_timeout      = realign_timeout;
    config_out.dead_link_timeouts   = dead_link_timeouts;
    config_out.throttle_store_level = throttle_store_level;
    config_out.throttle_index_level = throttle_index_level;
    config_out.throttle_deferred_level = throttle_deferred_level;
    config_out.stall_store_level    = stall_store_level;
    config_out.stall_index_level    = stall_index_level;
    config_out.data_udp_port        = data_udp_port;
    config_out.control_udp_port     = control_udp_port;
    config_out.run_epoch            = run_epoch;
    config_out.port_address         = port_addresses;
  end

  // interrupts: edges of the status bits, uncorrectable ECC from its counter input
  logic [INTERRUPTS-1:0] interrupt_level, interrupt_level_previous;
  logic interrupt_primed;

  assign interrupt_level = {1'b0,
                            status[STATUS_SRAM_RESET],
                            status[STATUS_THROTTLE],
                            !status[STATUS_OUT_OF_STEP],
                            |status[STATUS_LINK_OUTAGE +: 2]};
  assign interrupt_event = (interrupt_level & ~interrupt_level_previous & {INTERRUPTS{interrupt_primed}}) |
                           {count_pulses[COUNT_STORE_UNCORRECTABLE], 4'b0000};

  // The first cycle after reset only takes the levels, so that a status bit
  // that is already set does not raise an interrupt.
  always_ff @(posedge clk)
    if (bus_reset) begin
      interrupt_level_previous <= '0;
      interrupt_primed         <= 1'b0;
      interrupt_status         <= '0;
      host_interrupt_n         <= 1'b1;
    end else begin
      interrupt_level_previous <= interrupt_level;
      interrupt_primed         <= 1'b1;
      if (write_valid && write_address == REG_INTERRUPT_STATUS)
        interrupt_status <= (interrupt_status & ~write_data[INTERRUPTS-1:0]) | interrupt_event;
      else
        interrupt_status <= interrupt_status | interrupt_event;
      host_interrupt_n <= (interrupt_status & interrupt_enable) == '0;
    end

  // MDIO
  logic mdio_busy;
  logic [15:0] mdio_read_data;
  logic mdio_start;
  assign mdio_start = write_valid && write_address == REG_MDIO && !mdio_busy &&
                      (write_data[31:30] == 2'b01 || write_data[31:30] == 2'b10);

  mdio_master mdio (
    .clk, .reset(bus_reset),
    .start(mdio_start), .read(write_data[31]), .phy(write_data[29:25]), .register(write_data[24:20]),
    .write_data(write_data[15:0]), .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc, .mdio_in, .mdio_out, .mdio_oe
  );

  // Table EBR: destination d word k at 4d + k, read-write register r below
  // 0x0040 at 320 + r, entry i of bank b at 384 + 64b + i as TABLE_ENTRY reads.
  // A reset does not clear the EBR, so each entry and register has a valid
  // flag, and an invalid one reads as its reset value. The first write to a
  // destination entry after a reset zeroes its other three words. A write to
  // word 3 reads words 0 to 2 back and sends the whole entry to the units.
  logic [31:0] table_memory [512];
  logic [8:0] table_address, table_write_address, table_read_address;
  logic [31:0] table_read, table_word;
  logic table_write_enable;

  // Valid flags in distributed RAM, 16 words of 16 bits: destination d at
  // word d[3:0] bit d[5:4], entry i of bank b at bit 4 + 8b + i[5:4], register
  // r at bit 8 + r[5:4]. A reset clears them in the first 16 cycles. No write
  // can come that early, because the first register write ends at least 14 SCK
  // cycles (84 core cycles) after CS falls; reads wait for the clear.
  logic [15:0] valid_memory [16];
  logic [3:0] valid_address, valid_clear_address;
  logic [15:0] valid_word;
  logic [3:0] valid_bit;
  logic valid_clearing, entry_was_valid;
  logic [3:0] zero_mask;            // words of an entry still to be zeroed
  logic [5:0] zero_index;
  logic [1:0] zero_word;
  logic zero_fill;

  // The fill starts a cycle after the write, from the flag read then. The flag comes out of the
  // distributed RAM late in the write cycle, too late for the enables of the fill registers.
  logic zero_start;
  logic [3:0] zero_start_mask;
  logic [5:0] zero_start_index;


  always_comb begin
    zero_word = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (zero_mask[k]) zero_word = 2'(k);
  end

  // Flag positions, decoded a cycle ahead from the bus addresses. An assign
  // table entry is written a cycle later than the others, so its flag position
  // comes from the entry stage instead.
  logic [3:0] valid_write_word, valid_write_bit, valid_read_word, valid_read_bit;
  logic entry_bank;

  always_ff @(posedge clk) begin
    if (entry_write || assign_write) begin
      valid_write_word <= write_address[3:0];
      valid_write_bit  <= {entry_bank, 1'b1, write_address[5:4]};
    end else if (bus_write_address[15:8] == 8'h01) begin
      valid_write_word <= bus_write_address[5:2];
      valid_write_bit  <= {2'd0, bus_write_address[7:6]};
    end else begin
      valid_write_word <= bus_write_address[3:0];
      valid_write_bit  <= {2'd2, bus_write_address[5:4]};
    end
    valid_read_word <= read_address[3:0];
    if (read_address[15:8] == 8'h01) begin
      valid_read_word <= read_address[5:2];
      valid_read_bit  <= {2'd0, read_address[7:6]};
    end else if (read_address[15:6] == 10'(REG_ASSIGN_BASE >> 6))
      valid_read_bit <= {bank_state.active, 1'b1, read_address[5:4]};
    else if (read_address[15:7] == 9'(REG_TABLE_ENTRY_BASE >> 7))
      valid_read_bit <= {read_address[6], 1'b1, read_address[5:4]};
    else
      valid_read_bit <= {2'd2, read_address[5:4]};
  end

  assign valid_address = valid_clearing ? valid_clear_address :
                         table_write_enable ? valid_write_word : valid_read_word;
  assign valid_bit     = table_write_enable ? valid_write_bit : valid_read_bit;
  assign valid_word      = valid_memory[valid_address];
  assign entry_was_valid = valid_word[valid_bit];

  always_ff @(posedge clk)
    if (valid_clearing)
      valid_memory[valid_address] <= '0;
    else if (table_write_enable)
      valid_memory[valid_address] <= valid_word | (16'd1 << valid_bit);

  always_ff @(posedge clk)
    if (bus_reset) begin
      valid_clearing      <= 1'b1;
      valid_clear_address <= '0;
    end else if (valid_clearing) begin
      valid_clear_address <= valid_clear_address + 1'b1;
      if (valid_clear_address == 4'd15)
        valid_clearing <= 1'b0;
    end

  // entry sequencer
  logic [2:0] entry_step;           // 0 idle, 1 waiting, 2 to 4 reading words 0 to 2
  logic [5:0] entry_index;
  logic [19:0] entry_control;      // enable, port, UDP port
  logic [15:0] entry_mac_high;
  logic [31:0] entry_mac_low, entry_ip;
  table_id_t write_kind;
  logic [5:0] write_index;
  logic [DEST_W-1:0] assign_value;
  logic write_bank;
  logic [4:0] write_weight;

  // the table write shows these registers, qualified by table_write_valid
  always_comb begin
    table_write.table_id             = write_kind;
    table_write.index                = write_index;
    table_write.destination.mac      = {entry_mac_high, entry_mac_low};
    table_write.destination.ip       = entry_ip;
    table_write.destination.udp_port = entry_control[15:0];
    table_write.destination.port     = entry_control[18:16];
    table_write.destination.enable   = entry_control[19];
    table_write.assign_destination   = assign_value;
    table_write.bank                 = write_bank;
    table_write.weight               = write_weight;
  end
  logic entry_busy, entry_reading;
  assign entry_busy    = entry_step != 3'd0;
  assign entry_reading = entry_busy && zero_mask == '0 && !zero_start && !table_write_enable;

  // Assign table entries. An ASSIGN or TABLE_ENTRY write reads the entry's
  // weight from a copy in distributed RAM and is judged in the write cycle, and
  // committed in the next, to the EBR, the weight copy and the merger. ASSIGN
  // keeps the weight. A weight change is refused on the active bank, and on the
  // standby bank while a switch is pending.
  logic [3:0] weights_0 [ASSIGN_ENTRIES];   // weight - 1
  logic [3:0] weights_1 [ASSIGN_ENTRIES];
  logic [3:0] weight_stored;
  logic [4:0] weight_read;
  logic commit_bank, commit_refused, commit_taken, weight_change;
  logic [5:0] commit_index;
  logic [DEST_W-1:0] commit_destination;
  logic [4:0] commit_weight, commit_old_weight;
  logic [1:0][6:0] weighted_entries;        // entries whose weight is not 1
  logic table_clearing;
  logic [5:0] clear_index;

  assign entry_bank    = entry_write ? write_address[6] : bank_state.active;
  assign weight_stored = entry_bank ? weights_1[write_address[5:0]] : weights_0[write_address[5:0]];
  assign weight_read   = 5'(weight_stored) + 5'd1;
  assign weight_change = written_weight_less != weight_stored &&
                         (entry_bank == bank_state.active || bank_state.pending);

  always_ff @(posedge clk) begin
    commit_refused     <= entry_write && weight_change && !bus_reset;
    commit_taken       <= (entry_write || assign_write) && !(entry_write && weight_change) && !bus_reset;
    commit_bank        <= entry_bank;
    commit_index       <= write_address[5:0];
    commit_destination <= write_data[DEST_W-1:0];
    commit_weight      <= entry_write ? written_weight : weight_read;
    commit_old_weight  <= weight_read;
    entry_address      <= write_address;
  end

  assign entry_refused = commit_refused;

  // After a reset both banks are cleared here and in the merger, one entry of
  // each a cycle, in the 64 cycles before the first write can come.
  always_ff @(posedge clk) begin
    if (table_clearing) begin
      weights_0[clear_index] <= '0;
      weights_1[clear_index] <= '0;
    end else if (commit_taken && !commit_bank)
      weights_0[commit_index] <= 4'(commit_weight - 1'b1);
    else if (commit_taken && commit_bank)
      weights_1[commit_index] <= 4'(commit_weight - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (table_clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 6'(ASSIGN_ENTRIES - 1)) table_clearing <= 1'b0;
    end
    if (commit_taken)
      weighted_entries[commit_bank] <= weighted_entries[commit_bank] + 7'(commit_weight != 5'd1)
                                       - 7'(commit_old_weight != 5'd1);
    for (int b = 0; b < 2; b++) bank_weighted[b] <= weighted_entries[b] != '0;

    if (bus_reset) begin
      table_clearing   <= 1'b1;
      clear_index      <= '0;
      weighted_entries <= '0;
      bank_weighted    <= '0;
    end
  end

  assign table_length   = bank_length;
  assign table_weighted = bank_weighted;

  // one port: host write, then zero fill, then entry reads, then host reads
  assign table_write_enable = destination_write || commit_taken || register_write;
  assign zero_fill          = !table_write_enable && zero_mask != '0;

  always_comb
    if (destination_write)
      table_write_address = {1'b0, write_address[7:0]};
    else if (commit_taken)
      table_write_address = {2'b11, commit_bank, commit_index};
    else
      table_write_address = {3'b101, write_address[5:0]};

  always_comb begin
    table_word = '0;
    if (table_write_enable) begin
      table_address = table_write_address;
      table_word    = commit_taken ? {11'd0, commit_weight, 10'd0, commit_destination} :
                      destination_write ? (write_address[1:0] == 2'd0 ? {16'd0, write_data[15:0]} :
                                           write_address[1:0] == 2'd3 ? {write_data[31], 12'd0, write_data[18:0]} :
                                           write_data) : written;
    end else if (zero_fill)
      table_address = {1'b0, zero_index, zero_word};
    else if (entry_busy)
      table_address = {1'b0, entry_index, 2'(entry_step - 3'd2)};
    else
      table_address = table_read_address;
  end

  always_ff @(posedge clk) begin
    if (table_write_enable || zero_fill)
      table_memory[table_address] <= table_word;
    table_read <= table_memory[table_address];
  end

  always_ff @(posedge clk) begin
    table_write_valid <= 1'b0;

    zero_start <= destination_write && !entry_was_valid;
    if (destination_write) begin
      zero_start_mask  <= ~(4'b0001 << write_address[1:0]);
      zero_start_index <= write_address[7:2];
    end

    if (zero_fill)
      zero_mask[zero_word] <= 1'b0;

    if (zero_start) begin
      zero_mask  <= zero_start_mask;
      zero_index <= zero_start_index;
    end

    if (destination_write && write_address[1:0] == 2'd3) begin
      entry_step    <= 3'd1;
      entry_index   <= write_address[7:2];
      entry_control <= {write_data[31], write_data[18:0]};
    end else if (entry_step == 3'd1) begin
      if (entry_reading)
        entry_step <= 3'd2;
    end else if (entry_busy && table_write_enable)
      entry_step <= 3'd1;         // a write took the port, read the words again
    else if (entry_busy) begin
      entry_step <= entry_step + 1'b1;
      if (entry_step == 3'd3) entry_mac_high <= table_read[15:0];
      if (entry_step == 3'd4) entry_mac_low <= table_read;
      if (entry_step == 3'd5) begin
        entry_step        <= '0;
        table_write_valid <= 1'b1;
        write_kind        <= TABLE_DESTINATION;
        write_index       <= entry_index;
        entry_ip          <= table_read;
      end
    end

    if (commit_taken) begin
      table_write_valid <= 1'b1;
      write_kind        <= TABLE_ASSIGN;
      write_index       <= commit_index;
      assign_value      <= commit_destination;
      write_bank        <= commit_bank;
      write_weight      <= commit_weight;
    end

    if (table_clearing) begin
      table_write_valid <= 1'b1;
      write_kind        <= TABLE_CLEAR;
      write_index       <= clear_index;
      assign_value      <= '0;
      write_bank        <= 1'b0;
      write_weight      <= 5'd1;
    end

    if (bus_reset) begin
      zero_start        <= 1'b0;
      zero_mask         <= '0;
      entry_step        <= '0;
      table_write_valid <= 1'b0;
    end
  end

  // Counters. A sweep visits one counter per cycle and adds its pending count
  // into the EBR, so each counter is visited at least every 130 cycles. The
  // link and port counters keep 3-bit pending counts, enough for the seven
  // events that fit in that time at their rates; the others take an event
  // every cycle and keep eight bits.
  localparam int FAST_W = 8;

  function automatic bit fast_counter(input int c);
    return (c >= COUNT_EVENT && c <= COUNT_FRAME_BUILT) ||
           (c >= COUNT_STORE_CORRECTED && c <= COUNT_MESSAGE_DROPPED) ||
           c == COUNT_FRAME_SENT || c == COUNT_FRAME_DROPPED || c >= COUNT_RANGE_QUEUED;
  endfunction

  logic [COUNTERS-1:0][FAST_W-1:0] pending;
  logic [COUNTERS-1:0] clear_pending;
  logic [6:0] sweep, visit_address, fold_address;
  logic clearing;                   // first sweep after reset ignores the old EBR contents
  logic counter_read_request;
  logic [6:0] counter_read_index;
  logic visit_valid, visit_forced, visit_peek, visit_use_stored;
  logic [6:0] next_visit;
  logic next_peek;
  logic [15:0] visit_low;           // one-hot address halves of the counter to clear
  logic [7:0] visit_high;
  logic fold_valid, fold_forced, fold_peek, fold_use_stored;
  logic [FAST_W-1:0] fold_pending;
  logic [31:0] fold_sum, last_sum;
  logic counter_read_valid;
  logic [31:0] counter_read_data;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_pending
    assign clear_pending[c] = visit_low[c % 16] && visit_high[c / 16];

    if (fast_counter(c)) begin : g_fast
      always_ff @(posedge clk)
        if (counter_reset)
          pending[c] <= '0;
        else
          pending[c] <= (clear_pending[c] ? '0 : pending[c]) + FAST_W'(count_pulses[c]);
    end else begin : g_slow
      logic [2:0] count;
      always_ff @(posedge clk)
        if (counter_reset)
          count <= '0;
        else begin
          count[0] <= clear_pending[c] ? count_pulses[c] : count[0] ^ count_pulses[c];
          count[1] <= !clear_pending[c] && (count[1] ^ (count[0] & count_pulses[c]));
          count[2] <= !clear_pending[c] && (count[2] ^ (count[1] & count[0] & count_pulses[c]));
        end
      assign pending[c] = {5'd0, count};
    end
  end

  // A counter read takes the next visit. While the first sweep after a reset
  // has not yet reached that counter, its EBR word is stale, so the read only
  // peeks at the pending count and leaves both in place.
  assign next_visit = counter_read_request ? counter_read_index : sweep;
  assign next_peek  = counter_read_request && clearing && counter_read_index >= sweep;

  always_ff @(posedge clk) begin
    visit_valid      <= 1'b1;
    visit_forced     <= counter_read_request;
    visit_address    <= next_visit;
    visit_peek       <= next_peek;
    visit_use_stored <= !clearing || (counter_read_request && counter_read_index < sweep);
    visit_low        <= next_peek ? 16'd0 : 16'd1 << next_visit[3:0];
    visit_high       <= 8'd1 << next_visit[6:4];
    if (!counter_read_request) begin
      sweep <= sweep + 1'b1;
      if (sweep == 7'(COUNTERS - 1))
        clearing <= 1'b0;
    end

    if (bus_reset) begin
      sweep            <= '0;
      clearing         <= 1'b1;
      visit_valid      <= 1'b0;
      visit_forced     <= 1'b0;
      visit_peek       <= 1'b0;
      visit_use_stored <= 1'b0;
      visit_low        <= '0;
      visit_high       <= '0;
    end
  end

  // Fold pipeline: the visit stage reads the EBR and takes the pending count,
  // the EBR's output register holds the word, and the fold stage adds and
  // writes back.
  // A visit does not yet see what the two visits before it write, so their
  // sums are bypassed when the counter is the same.
  logic [31:0] stored_word;
  logic stage_valid, stage_forced, stage_peek, stage_use_stored;
  logic [6:0] stage_address;
  logic [FAST_W-1:0] stage_pending;
  logic fold_write, last_write, bypass_last, bypass_prior;
  logic [6:0] last_address;
  logic [31:0] prior_sum;

  assign fold_write = fold_valid && !fold_peek;

  block_ram #(.WIDTH(32), .DEPTH(COUNTERS)) counter_ram (
    .clk,
    .write_enable(fold_write), .write_address(fold_address), .write_data(fold_sum),
    .read_enable(1'b1), .read_address(visit_address), .read_data(stored_word)
  );

  // the sums are formed before the choice, so the EBR word goes into an adder
  logic [31:0] sum_stored, sum_bypass;
  assign sum_stored = stored_word + 32'(fold_pending);
  assign sum_bypass = (bypass_last ? last_sum : prior_sum) + 32'(fold_pending);
  assign fold_sum   = bypass_last || bypass_prior ? sum_bypass :
                      fold_use_stored ? sum_stored : 32'(fold_pending);

  always_ff @(posedge clk) begin
    stage_valid      <= visit_valid;
    stage_forced     <= visit_forced;
    stage_peek       <= visit_peek;
    stage_use_stored <= visit_use_stored;
    stage_address    <= visit_address;
    stage_pending    <= pending[visit_address];

    fold_valid      <= stage_valid;
    fold_forced     <= stage_forced;
    fold_peek       <= stage_peek;
    fold_use_stored <= stage_use_stored;
    fold_address    <= stage_address;
    fold_pending    <= stage_pending;
    bypass_last     <= fold_write && fold_address == stage_address;
    bypass_prior    <= last_write && last_address == stage_address;

    last_write   <= fold_write;
    last_address <= fold_address;
    last_sum     <= fold_sum;
    prior_sum    <= last_sum;

    counter_read_valid <= fold_valid && fold_forced;
    counter_read_data  <= fold_sum;

    if (bus_reset) begin
      stage_valid        <= 1'b0;
      stage_forced       <= 1'b0;
      stage_peek         <= 1'b0;
      stage_use_stored   <= 1'b0;
      fold_valid         <= 1'b0;
      fold_forced        <= 1'b0;
      fold_peek          <= 1'b0;
      fold_use_stored    <= 1'b0;
      bypass_last        <= 1'b0;
      bypass_prior       <= 1'b0;
      last_write         <= 1'b0;
      counter_read_valid <= 1'b0;
    end
  end

  // whole-event requests and table switches, counted beside the EBR counters
  logic [31:0] whole_requests, table_switches;

  always_ff @(posedge clk)
    if (counter_reset) begin
      whole_requests <= '0;
      table_switches <= '0;
    end else begin
      whole_requests <= whole_requests + 32'(whole_request_held);
      table_switches <= table_switches + 32'(switch_taken_held);
    end

  // Read decode, a cycle after the copy of the bus address. The read multiplexer gets a one-hot
  // select of the live registers and the table port a finished address, so that read_address,
  // which sits by the QSPI slave, drives registers only.
  typedef enum int {
    LIVE_ID, LIVE_VERSION, LIVE_STATUS, LIVE_RUN_EPOCH, LIVE_INTERRUPT_STATUS, LIVE_INDEX_USED,
    LIVE_STORE_USED, LIVE_DEFERRED_EVENTS, LIVE_RESUME_EVENT, LIVE_OUTAGE_CYCLES, LIVE_LINK_ALIGNED,
    LIVE_LINK_WAIT_SET, LIVE_REFUSED_WRITE, LIVE_MDIO, LIVE_DELAY_TAP, LIVE_ASSIGN_LENGTH,
    LIVE_TABLE_CONTROL, LIVE_SWITCH_ESN, LIVE_TABLE_LENGTH, LIVE_WHOLE_REQUESTS, LIVE_TABLE_SWITCHES,
    LIVE_REGISTERS
  } live_register_t;

  logic [LIVE_REGISTERS-1:0] live_decode, live_select;
  logic [31:0] live_source [LIVE_REGISTERS];
  logic [3:0] tap_select;
  logic decoded_request, decoded_table, decoded_counter;
  logic [6:0] decoded_counter_index;
  logic [31:0] table_default, table_mask;
  logic length_select;

  always_comb begin
    live_decode = '0;
    case (read_address)
      REG_ID:               live_decode[LIVE_ID] = 1'b1;
      REG_VERSION:          live_decode[LIVE_VERSION] = 1'b1;
      REG_STATUS:           live_decode[LIVE_STATUS] = 1'b1;
      REG_RUN_EPOCH:        live_decode[LIVE_RUN_EPOCH] = 1'b1;
      REG_INTERRUPT_STATUS: live_decode[LIVE_INTERRUPT_STATUS] = 1'b1;
      REG_INDEX_USED:       live_decode[LIVE_INDEX_USED] = 1'b1;
      REG_STORE_USED:       live_decode[LIVE_STORE_USED] = 1'b1;
      REG_DEFERRED_EVENTS:  live_decode[LIVE_DEFERRED_EVENTS] = 1'b1;
      REG_RESUME_EVENT:     live_decode[LIVE_RESUME_EVENT] = 1'b1;
      REG_OUTAGE_CYCLES:    live_decode[LIVE_OUTAGE_CYCLES] = 1'b1;
      REG_LINK_ALIGNED:     live_decode[LIVE_LINK_ALIGNED] = 1'b1;
      REG_LINK_WAIT_SET:    live_decode[LIVE_LINK_WAIT_SET] = 1'b1;
      REG_REFUSED_WRITE:    live_decode[LIVE_REFUSED_WRITE] = 1'b1;
      REG_MDIO:             live_decode[LIVE_MDIO] = 1'b1;
      REG_ASSIGN_LENGTH:    live_decode[LIVE_ASSIGN_LENGTH] = 1'b1;
      REG_TABLE_CONTROL:    live_decode[LIVE_TABLE_CONTROL] = 1'b1;
      REG_SWITCH_ESN:       live_decode[LIVE_SWITCH_ESN] = 1'b1;
      REG_TABLE_LENGTH_BASE,
      REG_TABLE_LENGTH_BASE + 16'd1: live_decode[LIVE_TABLE_LENGTH] = 1'b1;
      REG_WHOLE_REQUESTS:   live_decode[LIVE_WHOLE_REQUESTS] = 1'b1;
      REG_TABLE_SWITCHES:   live_decode[LIVE_TABLE_SWITCHES] = 1'b1;
      default:              live_decode[LIVE_DELAY_TAP] = read_address[15:4] == 12'(REG_DELAY_TAP_BASE >> 4);
    endcase
  end

  always_ff @(posedge clk) begin
    decoded_request       <= read_request;
    decoded_table         <= read_address[15:8] == 8'h01 || read_address[15:6] == 10'(REG_ASSIGN_BASE >> 6) ||
                             read_address[15:7] == 9'(REG_TABLE_ENTRY_BASE >> 7) || read_write_register(read_address);
    decoded_counter       <= read_address[15:7] == 9'(REG_COUNTER_BASE >> 7);
    decoded_counter_index <= read_address[6:0];
    live_select           <= live_decode;
    tap_select            <= read_address[3:0];
    length_select         <= read_address[0];

    if (read_address[15:8] == 8'h01)
      table_read_address <= {1'b0, read_address[7:0]};
    else if (read_address[15:6] == 10'(REG_ASSIGN_BASE >> 6))
      table_read_address <= {2'b11, bank_state.active, read_address[5:0]};
    else if (read_address[15:7] == 9'(REG_TABLE_ENTRY_BASE >> 7))
      table_read_address <= {2'b11, read_address[6:0]};
    else
      table_read_address <= {3'b101, read_address[5:0]};

    if (read_address[15:8] == 8'h01 || read_address[15:6] == 10'(REG_ASSIGN_BASE >> 6))
      table_default <= 32'd0;
    else if (read_address[15:7] == 9'(REG_TABLE_ENTRY_BASE >> 7))
      table_default <= 32'h0001_0000;
    else
      table_default <= reset_value(read_address[5:0]);

    // ASSIGN reads the destination field of the entry only
    table_mask <= read_address[15:6] == 10'(REG_ASSIGN_BASE >> 6) ? 32'(6'h3F) : '1;

    if (bus_reset)
      decoded_request <= 1'b0;
  end

  // live register values
  logic [31:0] live_value;

  assign live_source[LIVE_ID]               = EVB_ID;
  assign live_source[LIVE_VERSION]          = VERSION;
  assign live_source[LIVE_STATUS]           = status;
  assign live_source[LIVE_RUN_EPOCH]        = 32'(run_epoch);
  assign live_source[LIVE_INTERRUPT_STATUS] = 32'(interrupt_status);
  assign live_source[LIVE_INDEX_USED]       = 32'(index_used);
  assign live_source[LIVE_STORE_USED]       = 32'(store_used);
  assign live_source[LIVE_DEFERRED_EVENTS]  = 32'(deferred_events);
  assign live_source[LIVE_RESUME_EVENT]     = resume_event;
  assign live_source[LIVE_OUTAGE_CYCLES]    = outage_cycles;
  assign live_source[LIVE_LINK_ALIGNED]     = 32'(link_aligned);
  assign live_source[LIVE_LINK_WAIT_SET]    = 32'(link_wait_set);
  assign live_source[LIVE_REFUSED_WRITE]    = refused_record;
  assign live_source[LIVE_MDIO]             = {mdio_busy, 15'd0, mdio_read_data};
  assign live_source[LIVE_DELAY_TAP]        = 32'(delay_tap[tap_select]);
  assign live_source[LIVE_ASSIGN_LENGTH]    = 32'(bank_length[bank_state.active]);
  assign live_source[LIVE_TABLE_CONTROL]    = {26'd0, bank_weighted, 1'b0, bank_state.building, bank_state.pending,
                                               bank_state.active};
  assign live_source[LIVE_SWITCH_ESN]       = switch_esn_held;
  assign live_source[LIVE_TABLE_LENGTH]     = 32'(bank_length[length_select]);
  assign live_source[LIVE_WHOLE_REQUESTS]   = whole_requests;
  assign live_source[LIVE_TABLE_SWITCHES]   = table_switches;

  always_comb begin
    live_value = 32'd0;
    for (int k = 0; k < LIVE_REGISTERS; k++)
      if (live_select[k])
        live_value = live_value | live_source[k];
  end

  // register reads
  typedef enum logic [1:0] {
    READ_IDLE, READ_TABLE, READ_COUNTER
  } read_state_t;

  read_state_t read_state;
  logic table_read_pending, table_read_valid, table_value_ready;
  logic [31:0] table_value;

  // valid_word is read at the read address whenever no write or clear uses it
  always_ff @(posedge clk)
    table_read_valid <= valid_word[valid_bit];

  always_ff @(posedge clk) begin
    read_valid           <= 1'b0;
    counter_read_request <= 1'b0;
    table_read_pending   <= 1'b0;
    table_value_ready    <= 1'b0;

    case (read_state)
      READ_IDLE:
        if (decoded_request) begin
          if (decoded_counter) begin
            read_state           <= READ_COUNTER;
            counter_read_request <= 1'b1;
            counter_read_index   <= decoded_counter_index;
          end else if (decoded_table)
            read_state <= READ_TABLE;
          else begin
            read_valid <= 1'b1;
            read_data  <= live_value;
          end
        end

      // The table port is shared with writes, the zero fill and the entry sequencer. The word is
      // registered once beside the EBR, whose output is slow, before it joins read_data.
      READ_TABLE:
        if (table_value_ready) begin
          read_valid <= 1'b1;
          read_data  <= table_value;
          read_state <= READ_IDLE;
        end else if (!table_write_enable && !zero_fill && !entry_busy && !valid_clearing) begin
          table_read_pending <= 1'b1;
          if (table_read_pending) begin
            table_value        <= (table_read_valid ? table_read : table_default) & table_mask;
            table_value_ready  <= 1'b1;
            table_read_pending <= 1'b0;
          end
        end

      READ_COUNTER:
        if (counter_read_valid) begin
          read_valid <= 1'b1;
          read_data  <= counter_read_data;
          read_state <= READ_IDLE;
        end

      default: read_state <= READ_IDLE;
    endcase

    if (bus_reset) begin
      read_state           <= READ_IDLE;
      read_valid           <= 1'b0;
      counter_read_request <= 1'b0;
      table_read_pending   <= 1'b0;
      table_value_ready    <= 1'b0;
    end
  end

endmodule
