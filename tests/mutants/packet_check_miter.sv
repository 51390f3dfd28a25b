// Packet checksum mutant against the decoder

module packet_check_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         word_valid,
  input logic [3:0]   word_tag,
  input logic [15:0]  word_data,
  input logic         link_hold,
  input logic         bist_start,
  input logic         engine_running,
  input logic         bist_running,
  input logic         queue_full,
  input logic         lost_valid,
  input logic [3:0]   lost_channel,
  input logic [19:0]  lost_hop,
  input logic         det_valid,
  input logic         record_drop
);

  localparam int WIDTH = 1 + 15 + 192 + 1 + 9 + 32 + 1 + 1 + 1 + 64 + 1 + 64 + 1 + 64;

  logic [WIDTH-1:0] decoder_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  cfg_decoder u_decoder (
    .clk, .rst_n, .scan_en, .word_valid, .word_tag, .word_data, .link_hold, .bist_start,
    .engine_running, .bist_running, .queue_full, .lost_valid, .lost_channel, .lost_hop,
    .det_valid, .record_drop,
    .run(decoder_outputs[0]),
    .decay(decoder_outputs[15:1]),
    .threshold(decoder_outputs[207:16]),
    .table_wr_valid(decoder_outputs[208]),
    .table_wr_addr(decoder_outputs[217:209]),
    .table_wr_data(decoder_outputs[249:218]),
    .table_discard(decoder_outputs[250]),
    .restart_all(decoder_outputs[251]),
    .lost_rec_valid(decoder_outputs[252]),
    .lost_rec(decoder_outputs[316:253]),
    .restart_rec_valid(decoder_outputs[317]),
    .restart_rec(decoder_outputs[381:318]),
    .rb_rec_valid(decoder_outputs[382]),
    .rb_rec(decoder_outputs[446:383])
  );

  cfg_decoder_mutant u_mutant (
    .clk, .rst_n, .scan_en, .word_valid, .word_tag, .word_data, .link_hold, .bist_start,
    .engine_running, .bist_running, .queue_full, .lost_valid, .lost_channel, .lost_hop,
    .det_valid, .record_drop,
    .run(mutant_outputs[0]),
    .decay(mutant_outputs[15:1]),
    .threshold(mutant_outputs[207:16]),
    .table_wr_valid(mutant_outputs[208]),
    .table_wr_addr(mutant_outputs[217:209]),
    .table_wr_data(mutant_outputs[249:218]),
    .table_discard(mutant_outputs[250]),
    .restart_all(mutant_outputs[251]),
    .lost_rec_valid(mutant_outputs[252]),
    .lost_rec(mutant_outputs[316:253]),
    .restart_rec_valid(mutant_outputs[317]),
    .restart_rec(mutant_outputs[381:318]),
    .rb_rec_valid(mutant_outputs[382]),
    .rb_rec(mutant_outputs[446:383])
  );

`ifdef SCAN_EN_HELD
  // Hold the test pin as in functional mode
  always_comb assume (!scan_en);
`endif

  always_comb assert (decoder_outputs == mutant_outputs);

endmodule
