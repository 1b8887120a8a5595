// Eye search and lock monitor of one link.
// We step the input delay from tap 0 to 127 and judge each tap over a window:
// it is good if a comma has set the symbol boundary and the window had no code
// error and no comma off that boundary. The delay then returns to the centre of
// the widest run of good taps, and the link is locked once a comma has confirmed
// the boundary there. A locked link searches again after link reset or when
// several monitor windows in a row have seen errors.
module link_eye #(
  parameter int SETTLE_CYCLES  = 16,
  parameter int TAP_CYCLES     = 256,
  parameter int MONITOR_CYCLES = 1024,
  parameter int ERROR_WINDOWS  = 4,
  parameter int MIN_EYE_TAPS   = 8,
  parameter int COMMA_CYCLES   = 16384   // wait for a comma at the chosen tap
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       symbol_error,       // code error or unknown control
  input  logic       comma_kept,
  input  logic       comma_moved,

  output logic       delay_load_n,
  output logic       delay_move,
  output logic       delay_direction,    // 0 more delay, 1 less
  output logic [6:0] tap,
  output logic       locked,
  output logic       search_started      // one cycle, a search after reset or errors
);

  typedef enum logic [2:0] {
    LOAD, SETTLE, MEASURE, STEP, RETURN, CONFIRM, LOCKED
  } state_t;

  state_t      state;
  logic [13:0] timer;
  logic        window_error, framed, start_counted;
  logic [6:0]  run_start, best_start, target;
  logic [7:0]  run_length, best_length;
  logic [2:0]  error_windows;
  logic        move_phase;
  logic        good;

  assign good   = !window_error && framed && !(symbol_error || comma_moved);
  assign target = best_start + best_length[7:1];
  assign locked = state == LOCKED;

  always_ff @(posedge clk)
    if (reset) begin
      state           <= LOAD;
      timer           <= '0;
      tap             <= '0;
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      framed          <= 1'b0;
      window_error    <= 1'b0;
      start_counted   <= 1'b0;
      search_started  <= 1'b0;
      run_length      <= '0;
      best_length     <= '0;
      error_windows   <= '0;
      move_phase      <= 1'b0;
    end else begin
      search_started <= 1'b0;
      delay_move     <= 1'b0;
      timer          <= timer + 1'b1;
      if (comma_kept || comma_moved)
        framed <= 1'b1;
      if (symbol_error || comma_moved)
        window_error <= 1'b1;

      case (state)
        // tap 0, forget the last search
        LOAD: begin
          delay_load_n    <= 1'b0;
          delay_direction <= 1'b0;
          tap             <= '0;
          framed          <= 1'b0;
          run_length      <= '0;
          best_length     <= '0;
          timer           <= '0;
          if (!start_counted) begin
            start_counted  <= 1'b1;
            search_started <= 1'b1;
          end
          if (!delay_load_n)
            state <= SETTLE;
        end

        SETTLE: begin
          delay_load_n <= 1'b1;
          if (timer == 14'(SETTLE_CYCLES - 1)) begin
            timer        <= '0;
            window_error <= 1'b0;
            state        <= MEASURE;
          end
        end

        // judge this tap, keep the widest run of good taps
        MEASURE:
          if (timer == 14'(TAP_CYCLES - 1)) begin
            if (good) begin
              run_length <= run_length + 1'b1;
              if (run_length == 0)
                run_start <= tap;
              if (run_length >= best_length) begin
                best_length <= run_length + 1'b1;
                best_start  <= run_length == 0 ? tap : run_start;
              end
            end else
              run_length <= '0;
            timer      <= '0;
            move_phase <= 1'b1;
            if (tap == 7'd127)
              state <= RETURN;
            else
              state <= STEP;
          end

        STEP: begin
          delay_direction <= 1'b0;
          delay_move      <= 1'b1;
          tap             <= tap + 1'b1;
          timer           <= '0;
          state           <= SETTLE;
        end

        // back down to the centre, one move every other cycle
        RETURN: begin
          delay_direction <= 1'b1;
          if (best_length < 8'(MIN_EYE_TAPS))
            state <= LOAD;
          else if (tap == target) begin
            if (timer >= 14'(SETTLE_CYCLES)) begin
              framed       <= 1'b0;
              window_error <= 1'b0;
              timer        <= '0;
              state        <= CONFIRM;
            end
          end else begin
            timer      <= '0;
            move_phase <= !move_phase;
            if (!move_phase) begin
              delay_move <= 1'b1;
              tap        <= tap - 1'b1;
            end
          end
        end

        // A comma at the chosen tap, then one clean window. Code groups cut on the
        // old boundary are still in the decoder when the comma is seen, so their
        // errors are let pass for the first cycles.
        CONFIRM:
          if (!framed || timer < 14'(SETTLE_CYCLES)) begin
            window_error <= 1'b0;
            if (!framed && timer == 14'(COMMA_CYCLES - 1))
              state <= LOAD;
            if (!framed && (comma_kept || comma_moved))
              timer <= '0;
          end else if (window_error || symbol_error || comma_moved)
            state <= LOAD;
          else if (timer == 14'(TAP_CYCLES - 1)) begin
            timer         <= '0;
            error_windows <= '0;
            state         <= LOCKED;
          end

        LOCKED:
          if (timer == 14'(MONITOR_CYCLES - 1)) begin
            timer        <= '0;
            window_error <= symbol_error || comma_moved;
            if (window_error) begin
              error_windows <= error_windows + 1'b1;
              if (error_windows == 3'(ERROR_WINDOWS - 1)) begin
                start_counted <= 1'b0;
                state         <= LOAD;
              end
            end else
              error_windows <= '0;
          end

        default: state <= LOAD;
      endcase
    end

endmodule
