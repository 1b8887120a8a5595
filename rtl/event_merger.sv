// Event merger (interface fixed; body to be written)
module event_merger
  import evb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  evb_config_t config_in,
  input  logic table_write_valid,
  input  table_write_t table_write,

  // links
  input  logic [LINKS-1:0] link_aligned,
  input  logic [LINKS-1:0] link_outage,     // link side in reset or realigning
  input  logic [LINKS-1:0] fragment_valid,
  output logic [LINKS-1:0] fragment_ready,
  input  fragment_desc_t [LINKS-1:0] fragment,
  input  logic [LINKS-1:0] data_valid,
  output logic [LINKS-1:0] data_ready,
  input  logic [LINKS-1:0][63:0] data,

  // store and index high-water stall
  input  logic stall,

  // events to the segmenter
  output logic event_valid,
  input  logic event_ready,
  output event_desc_t event_desc,
  output logic word_valid,
  input  logic word_ready,
  output logic [127:0] word,                 // first event byte in [127:120]
  output logic word_last,

  // status
  output logic [LINKS-1:0] link_in_wait_set,
  output logic out_of_step,
  output logic [31:0] resume_event,
  output logic count_event,
  output logic count_timeout,
  output logic count_discard
);
endmodule
