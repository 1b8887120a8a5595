// Behavioural model of the ECP5 EHXPLLL for simulation only
`timescale 1ns / 1ps

// Behavioural code: blocking assignments and run-time delays are intended.
// verilator lint_off BLKSEQ
// verilator lint_off WIDTHEXPAND
// verilator lint_off ZERODLY

module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // The model locks after LOCK_EDGES reference edges of steady period, a far
  // shorter time than the silicon, so that testbenches stay short.
  localparam integer LOCK_EDGES = 32;

  // feedback divider of the VCO
  localparam integer FEEDBACK_OUTPUT_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FEEDBACK_PHASE =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) * 8 + CLKOS_FPHASE  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) * 8 + CLKOS2_FPHASE :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) * 8 + CLKOS3_FPHASE :
                                                               (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) * 8 + CLKOP_FPHASE;

  // VCO cycles per phase-detector cycle
  localparam integer VCO_PER_PFD = CLKFB_DIV * FEEDBACK_OUTPUT_DIV;

  // reset and standby
  wire held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  // reference measurement
  real    last_edge;
  real    input_period;
  real    pfd_start;
  real    pfd_period;
  integer input_count;
  integer pfd_count;
  integer steady_edges;
  reg     locked;
  reg     measured;

  initial begin
    last_edge    = -1.0;
    input_period = 0.0;
    pfd_start    = 0.0;
    pfd_period   = 0.0;
    input_count  = 0;
    pfd_count    = 0;
    steady_edges = 0;
    locked       = 1'b0;
    measured     = 1'b0;
  end

  always @(posedge CLKI) begin
    if (held) begin
      steady_edges = 0;
      locked       = 1'b0;
      measured     = 1'b0;
      input_count  = 0;
    end else begin
      if (last_edge >= 0.0) begin
        if (input_period > 0.0 && ($realtime - last_edge - input_period) < input_period / 64.0 &&
            (input_period - ($realtime - last_edge)) < input_period / 64.0)
          steady_edges = steady_edges + 1;
        else
          steady_edges = 0;
        input_period = $realtime - last_edge;
      end

      if (input_count % CLKI_DIV == 0) begin
        if (steady_edges >= 2) begin
          pfd_start  = $realtime;
          pfd_period = input_period * CLKI_DIV;
          measured   = 1'b1;
          pfd_count  = pfd_count + 1;
        end else
          measured = 1'b0;
      end
      input_count = input_count + 1;

      if (steady_edges >= LOCK_EDGES)
        locked = 1'b1;
      else if (steady_edges == 0)
        locked = 1'b0;
    end
    last_edge = $realtime;
  end

  // RST with PLLRST_ENA drops the lock and stops the outputs at once, and the
  // model relocks after its release as it does at start-up
  always @(posedge RST)
    if (PLLRST_ENA == "ENABLED") begin
      locked       = 1'b0;
      measured     = 1'b0;
      steady_edges = 0;
      input_count  = 0;
    end

  // loss of the reference
  always begin
    if (input_period > 0.0)
      #(input_period / 2.0);
    else
      #10.0;
    if (held || (last_edge >= 0.0 && input_period > 0.0 && $realtime - last_edge > 2.5 * input_period)) begin
      locked       = 1'b0;
      measured     = 1'b0;
      steady_edges = 0;
      if (held) input_count = 0;
    end
  end

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;

  // outputs
  reg [3:0] clocks;

  initial clocks = 4'b0000;

  // Edges sit on a grid of an eighth of a VCO cycle and restart from every
  // phase-detector edge, so the outputs follow the reference without drift.
  // The phase is relative to the feedback output, whose rising edge falls on
  // the reference edge. CPHASE = DIV - 1 with FPHASE = 0 is taken as no shift.
  task automatic drive_output(input integer index, input integer divider, input integer phase);
    integer full, half, span, served, position, offset, step;
    real burst_start, burst_period, edge_time;
    begin
      full     = 8 * divider;
      half     = 4 * divider;
      span     = 8 * VCO_PER_PFD;
      position = ((-phase % full) + full) % full;
      served   = 0;
      forever begin
        wait (pfd_count != served || (!measured && clocks[index]));
        served       = pfd_count;
        burst_start  = pfd_start;
        burst_period = pfd_period;
        if (!measured) begin
          clocks[index] = 1'b0;
          position      = ((-phase % full) + full) % full;
        end else begin
          offset = (half - (position % half)) % half;
          while (offset < span && served == pfd_count && measured) begin
            edge_time = burst_start + offset * burst_period / span;
            if (edge_time > $realtime)
              #(edge_time - $realtime);
            step          = (position + offset) % full;
            clocks[index] = (step == 0);
            offset        = offset + half;
          end
          position = (position + span) % full;
        end
      end
    end
  endtask

  initial drive_output(0, CLKOP_DIV,  (CLKOP_CPHASE  - (CLKOP_DIV  - 1)) * 8 + CLKOP_FPHASE  - FEEDBACK_PHASE);
  initial drive_output(1, CLKOS_DIV,  (CLKOS_CPHASE  - (CLKOS_DIV  - 1)) * 8 + CLKOS_FPHASE  - FEEDBACK_PHASE);
  initial drive_output(2, CLKOS2_DIV, (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) * 8 + CLKOS2_FPHASE - FEEDBACK_PHASE);
  initial drive_output(3, CLKOS3_DIV, (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) * 8 + CLKOS3_FPHASE - FEEDBACK_PHASE);

  // Outputs stop with the reference; silicon would run on at the VCO floor.
  assign CLKOP  = (CLKOP_ENABLE  == "ENABLED") ? clocks[0] : 1'b0;
  assign CLKOS  = (CLKOS_ENABLE  == "ENABLED") ? clocks[1] : 1'b0;
  assign CLKOS2 = (CLKOS2_ENABLE == "ENABLED") ? clocks[2] : 1'b0;
  assign CLKOS3 = (CLKOS3_ENABLE == "ENABLED") ? clocks[3] : 1'b0;

  assign CLKINTFB = (FEEDBK_PATH == "INT_OS"  || FEEDBK_PATH == "CLKOS")  ? clocks[1] :
                    (FEEDBK_PATH == "INT_OS2" || FEEDBK_PATH == "CLKOS2") ? clocks[2] :
                    (FEEDBK_PATH == "INT_OS3" || FEEDBK_PATH == "CLKOS3") ? clocks[3] : clocks[0];

endmodule

// verilator lint_on BLKSEQ
// verilator lint_on WIDTHEXPAND
// verilator lint_on ZERODLY
