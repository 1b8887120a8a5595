// Egress port changes: keep each destination on one port until that port has sent its frames
//
// We note the port of every destination's latest frame handed toward a MAC, direct or fetched,
// and keep the destination busy while a frame of it may still be in that port's direct queue, on
// its way to the MAC or in the MAC. A frame for another port waits until the destination is no
// longer busy. Once it has nothing queued or in flight, we note how many frames have entered the
// port's MAC and wait until the MAC has sent as many, since the MAC may still hold two frames.
module egress_drain
  import evb_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // destination table writes, for the port each destination is bound to
  input  logic table_update,
  input  logic [DEST_W-1:0] table_destination,
  input  logic [PORT_W-1:0] table_port,

  // frames handed toward a port: fresh direct frames and deferred fetches
  input  logic fresh_valid,
  input  logic [DEST_W-1:0] fresh_destination,
  input  logic [PORT_W-1:0] fresh_port,
  input  logic fetch_valid,
  input  logic [DEST_W-1:0] fetch_destination,
  input  logic [PORT_W-1:0] fetch_port,

  // nothing in a direct queue or in flight, as the credit engine's flags show it
  input  logic [DESTINATIONS-1:0] idle,
  input  logic fetch_settling,                   // a fetch not yet in the flags
  input  logic [DEST_W-1:0] settling_destination,

  input  logic [PORTS-1:0] frame_entered,        // last word of a frame into the MAC
  input  logic [PORTS-1:0] frame_left,           // frame on the wire to its end, from the tx clock
  input  logic [PORTS-1:0] port_reset,

  // busy flag and port of one destination, a cycle after its address
  input  logic [DEST_W-1:0] query_destination,
  output logic query_busy,
  output logic [PORT_W-1:0] query_route,

  output logic [DESTINATIONS-1:0] busy,
  output logic [DESTINATIONS-1:0] moving         // busy on another port than its table port
);

  // Four-bit counts, because the MAC holds at most two frames and every destination is looked
  // at once in 64 cycles, far less than the time of eight frames.
  localparam int COUNT_W = 4;

  // A frame-sent pulse takes up to four cycles to cross from the tx clock.
  localparam int CROSSING_CYCLES = 4;

  // The engine's flags show a fresh frame four cycles after its report.
  localparam int FLAG_CYCLES = 4;

  logic [COUNT_W-1:0] entered [PORTS];
  logic [COUNT_W-1:0] left [PORTS];
  logic [2:0] settle [PORTS];

  // Frames into and out of each MAC. A port reset empties the MAC, so every frame that has
  // entered it counts as gone. That goes on for the crossing time after the reset, because the
  // pulse of a frame sent just before the reset can still arrive then and must not count twice.
  // No frame can enter the MAC and be sent in that time.
  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (reset) begin
        entered[p] <= '0;
        left[p]    <= '0;
        settle[p]  <= '0;
      end else begin
        entered[p] <= entered[p] + COUNT_W'(frame_entered[p]);
        if (port_reset[p])
          settle[p] <= 3'(CROSSING_CYCLES);
        else if (settle[p] != '0)
          settle[p] <= settle[p] - 3'd1;
        if (port_reset[p] || settle[p] != '0)
          left[p] <= entered[p];
        else
          left[p] <= left[p] + COUNT_W'(frame_left[p]);
      end

  // Handed frames are registered first, for timing, and take effect a cycle later.
  logic fresh_handed, fetch_handed;
  logic [DEST_W-1:0] fresh_handed_destination, fetch_handed_destination;
  logic [PORT_W-1:0] fresh_handed_port, fetch_handed_port;

  always_ff @(posedge clk) begin
    fresh_handed             <= fresh_valid && !reset;
    fresh_handed_destination <= fresh_destination;
    fresh_handed_port        <= fresh_port;
    fetch_handed             <= fetch_valid && !reset;
    fetch_handed_destination <= fetch_destination;
    fetch_handed_port        <= fetch_port;
  end

  // The idle flag of a destination that has just been handed a frame is not trusted until the
  // engine's flags can show that frame.
  logic [DEST_W-1:0] fresh_guard_destination;
  logic [2:0] fresh_guard;

  always_ff @(posedge clk) begin
    if (fresh_handed) begin
      fresh_guard             <= 3'(FLAG_CYCLES);
      fresh_guard_destination <= fresh_handed_destination;
    end else if (fresh_guard != '0)
      fresh_guard <= fresh_guard - 3'd1;

    if (reset)
      fresh_guard <= '0;
  end

  function automatic logic unsettled(input logic [DEST_W-1:0] destination);
    return (fresh_handed && fresh_handed_destination == destination) ||
           (fetch_handed && fetch_handed_destination == destination) ||
           (fresh_guard != '0 && fresh_guard_destination == destination) ||
           (fetch_settling && settling_destination == destination);
  endfunction

  // The table bus comes from the host registers across the die, so a table write is registered
  // here, next to its readers, and takes effect a cycle later. moving then shows it in the
  // second cycle after the write, as the credit engine's direct_allowed does. A frame for the
  // new port is built from the segmenter's copy of the table, which is written in the same
  // cycle as ours and read back through a block RAM, so it is always decided later.
  logic bound_write;
  logic [DEST_W-1:0] bound_destination;
  logic [PORT_W-1:0] bound_value;

  always_ff @(posedge clk) begin
    bound_write       <= table_update;
    bound_destination <= table_destination;
    bound_value       <= table_port;
  end

  // Routes in distributed RAM, one copy for each reader, written one frame a cycle. A fresh
  // frame is written at once and a fetch handed with it a cycle later, which is always free,
  // because no two fetches and no two fresh frames are handed in consecutive cycles. The late
  // route cannot show at direct_allowed, which is low anyway for a destination with a fetch in
  // flight, and every reader of a route leaves a just-fetched destination alone for longer.
  logic route_write, route_held;
  logic [DEST_W-1:0] route_destination, held_destination;
  logic [PORT_W-1:0] route_port, held_port;

  always_comb begin
    route_write       = route_held || fresh_handed || fetch_handed;
    route_destination = fetch_handed_destination;
    route_port        = fetch_handed_port;
    if (route_held) begin
      route_destination = held_destination;
      route_port        = held_port;
    end else if (fresh_handed) begin
      route_destination = fresh_handed_destination;
      route_port        = fresh_handed_port;
    end
  end

  always_ff @(posedge clk) begin
    route_held       <= fetch_handed && (fresh_handed || route_held) && !reset;
    held_destination <= fetch_handed_destination;
    held_port        <= fetch_handed_port;
  end

  (* ram_style = "distributed" *) logic [PORT_W-1:0] route_scan [DESTINATIONS];
  (* ram_style = "distributed" *) logic [PORT_W-1:0] route_query [DESTINATIONS];
  (* ram_style = "distributed" *) logic [PORT_W-1:0] route_table [DESTINATIONS];
  (* ram_style = "distributed" *) logic [PORT_W-1:0] bound_port [DESTINATIONS];

  always_ff @(posedge clk)
    if (route_write) begin
      route_scan[route_destination]  <= route_port;
      route_query[route_destination] <= route_port;
      route_table[route_destination] <= route_port;
    end

  always_ff @(posedge clk)
    if (bound_write)
      bound_port[bound_destination] <= bound_value;

  // The route differs from the table port: set again at every route write, from the table port
  // as this cycle's table write leaves it, and at every table write, from the route already in
  // the RAM. A route still held is compared once more when it is written.
  logic [DESTINATIONS-1:0] differs;
  logic [PORT_W-1:0] route_bound;
  logic route_differs, table_differs;

  assign route_bound   = bound_write && bound_destination == route_destination ? bound_value
                                                                              : bound_port[route_destination];
  assign route_differs = route_port != route_bound;
  assign table_differs = route_table[bound_destination] != bound_value;

  // A route compare is registered and reaches its flag a cycle later, so that the bound-port
  // read and the flag decoder are not in one cycle. moving takes busy a cycle late as well, so
  // that a destination does not show the flag of its previous route for a cycle, and it then
  // follows a fresh frame three cycles after its report, still ahead of the next decision five
  // cycles after it. A table write in the cycle the compare lands wins, because the route RAM
  // it reads already holds that route.
  logic compare_write, compare_differs;
  logic [DEST_W-1:0] compare_destination;
  logic [DESTINATIONS-1:0] busy_settled;

  always_ff @(posedge clk) begin
    compare_write       <= route_write && !reset;
    compare_destination <= route_destination;
    compare_differs     <= route_differs;
    busy_settled        <= reset ? '0 : busy;
  end

  always_ff @(posedge clk)
    for (int d = 0; d < DESTINATIONS; d++)
      if (bound_write && bound_destination == DEST_W'(d))
        differs[d] <= table_differs;
      else if (compare_write && compare_destination == DEST_W'(d))
        differs[d] <= compare_differs;

  assign moving = busy_settled & differs;

  always_ff @(posedge clk) begin
    query_busy  <= busy[query_destination];
    query_route <= route_query[query_destination];
  end

  // One destination a cycle, its state registered before it is acted on. A one-hot token
  // follows the scanned destination, so that a decision needs no decoder.
  logic [DESTINATIONS-1:0] armed, scan_token;
  (* ram_style = "distributed" *) logic [COUNT_W-1:0] target [DESTINATIONS];
  logic [DEST_W-1:0] scan, scan_destination;
  logic [PORT_W-1:0] scan_port;
  logic [COUNT_W-1:0] scan_target, scan_gap;
  logic scan_busy, scan_armed, scan_idle, scan_unsettled;

  always_ff @(posedge clk) begin
    scan_destination <= scan;
    scan_port        <= route_scan[scan];
    scan_target      <= target[scan];
    scan_busy        <= busy[scan];
    scan_armed       <= armed[scan];
    scan_idle        <= idle[scan];
    scan_unsettled   <= unsettled(scan);
  end

  assign scan_gap = left[scan_port] - scan_target;

  // arm once idle, free once the MAC has caught up
  logic scan_arm, scan_free;

  assign scan_arm  = scan_busy && !scan_unsettled && !scan_armed && scan_idle;
  assign scan_free = scan_busy && !scan_unsettled && scan_armed && !scan_gap[COUNT_W-1];

  // handed destinations, decoded from two halves of each address
  logic [7:0] fresh_high, fresh_low, fetch_high, fetch_low;
  logic [DESTINATIONS-1:0] handed;

  always_comb begin
    fresh_high = fresh_handed ? 8'(1) << fresh_handed_destination[5:3] : '0;
    fresh_low  = 8'(1) << fresh_handed_destination[2:0];
    fetch_high = fetch_handed ? 8'(1) << fetch_handed_destination[5:3] : '0;
    fetch_low  = 8'(1) << fetch_handed_destination[2:0];
    for (int d = 0; d < DESTINATIONS; d++)
      handed[d] = (fresh_high[d / 8] && fresh_low[d % 8]) || (fetch_high[d / 8] && fetch_low[d % 8]);
  end

  // A frame handed while the scanned state was registered, or before the flags show it, holds
  // the scan back. One handed in the cycle of the decision wins over it.
  always_ff @(posedge clk)
    if (reset) begin
      busy       <= '0;
      armed      <= '0;
      scan       <= '0;
      scan_token <= DESTINATIONS'(1) << (DESTINATIONS - 1);
    end else begin
      scan       <= scan + 1'b1;
      scan_token <= {scan_token[DESTINATIONS-2:0], scan_token[DESTINATIONS-1]};
      for (int d = 0; d < DESTINATIONS; d++) begin
        busy[d]  <= handed[d] || (busy[d] && !(scan_token[d] && scan_free));
        armed[d] <= !handed[d] && ((scan_token[d] && scan_arm) || (armed[d] && !(scan_token[d] && scan_free)));
      end
    end

  always_ff @(posedge clk)
    if (scan_arm)
      target[scan_destination] <= entered[scan_port];

endmodule
