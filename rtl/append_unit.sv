// Append decode and range check ahead of the walk and the counter engine.
module append_unit
  import mle_pkg::*;
#(
  parameter int NUM_CTX = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic app_q_valid,            // list appends
  input  logic [271:0] app_q_data,
  output logic app_q_ready,
  input  logic cap_q_valid,            // trigger appends, counter sets and bad kinds
  input  logic [271:0] cap_q_data,
  output logic cap_q_ready,

  output logic list_valid,
  input  logic list_ready,
  output logic [5:0] list_context,
  output logic [7:0] list_entry,
  output logic list_use_once,
  output logic [63:0] list_match,
  output logic [63:0] list_ignore,
  output logic [47:0] list_base,
  output logic [31:0] list_size,

  output logic cop_valid,
  input  logic cop_ready,
  output logic cop_set,
  output logic [7:0] cop_counter,
  output logic [7:0] cop_slot,
  output logic [7:0] cop_pred,
  output logic cop_at_head,
  output logic [26:0] cop_value,
  output logic [127:0] cop_command,

  output logic list_done,
  output logic err_append_decode
);

  // DECODE
  logic [3:0] cap_kind;
  logic list_in_range;
  logic cap_good;
  logic list_take;
  logic cap_take;
  logic list_load;
  logic cap_load;
  logic list_bad;
  logic cap_bad;

  assign cap_kind = cap_q_data[63:60];
  assign list_in_range = app_q_data[15:3] < 13'(NUM_CTX);
  assign cap_good = ((cap_kind == APPEND_TRIGGER) || (cap_kind == APPEND_COUNTER)) && (cap_q_data[15:3] < 13'(SLOTS));

  // Each stage takes a new append only when empty, which keeps the ready of
  // the walk and the counter engine off the FIFO pop path. An append needs
  // several memory cycles downstream, and the bubble costs no throughput.
  // A bad counter-side append waits a cycle behind a bad list append, so
  // that the error count sees both.
  assign app_q_ready = !list_valid;
  assign list_take = app_q_valid && app_q_ready;
  assign list_load = list_take && list_in_range;
  assign list_bad = list_take && !list_in_range;
  assign cap_q_ready = !cop_valid && !(list_bad && !cap_good);
  assign cap_take = cap_q_valid && cap_q_ready;
  assign cap_load = cap_take && cap_good;
  assign cap_bad = cap_take && !cap_good;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      cop_valid <= 1'b0;
      err_append_decode <= 1'b0;
    end else begin
      if (list_valid) begin
        list_valid <= !list_ready;
      end else begin
        list_valid <= list_load;
      end
      if (cop_valid) begin
        cop_valid <= !cop_ready;
      end else begin
        cop_valid <= cap_load;
      end
      err_append_decode <= list_bad || cap_bad;
    end
  end

  assign list_done = (list_valid && list_ready) || list_bad;

  // LIST STAGE DATA
  logic list_clk;
  logic [5:0] list_index;
  logic [7:0] list_entry_q;
  logic list_use_once_q;
  logic [271:64] list_high;

  mle_icg u_list_icg (
    .clk(clk),
    .enable(list_load),
    .test_enable(scan_en),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_index <= app_q_data[8:3];
    list_entry_q <= app_q_data[23:16];
    list_use_once_q <= app_q_data[32];
    list_high <= app_q_data[271:64];
  end

  assign list_context = list_index;
  assign list_entry = list_entry_q;
  assign list_use_once = list_use_once_q;
  assign list_match = list_high[127:64];
  assign list_ignore = list_high[191:128];
  assign list_base = list_high[239:192];
  assign list_size = list_high[271:240];

  // COUNTER STAGE DATA
  logic cop_clk;
  logic [7:0] cop_index;
  logic cop_set_q;
  logic [59:16] cop_low;
  logic [191:64] cop_high;

  mle_icg u_cop_icg (
    .clk(clk),
    .enable(cap_load),
    .test_enable(scan_en),
    .gated_clk(cop_clk)
  );

  always_ff @(posedge cop_clk) begin
    cop_index <= cap_q_data[10:3];
    cop_set_q <= cap_kind == APPEND_COUNTER;
    cop_low <= cap_q_data[59:16];
    cop_high <= cap_q_data[191:64];
  end

  assign cop_set = cop_set_q;
  assign cop_counter = cop_index;
  assign cop_slot = cop_low[23:16];
  assign cop_pred = cop_low[31:24];
  assign cop_at_head = cop_low[32];
  assign cop_value = cop_low[59:33];
  assign cop_command = cop_high[191:64];

endmodule
