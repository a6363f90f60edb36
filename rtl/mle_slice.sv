// One slice of the list-matching and triggered-operation engine.
module mle_slice #(
  parameter int NUM_CTX = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [2:0] slice_id,

  input  logic hdr_valid,
  input  logic [191:0] hdr_data,
  output logic hdr_credit,
  input  logic ev_valid,
  input  logic [47:0] ev_data,
  output logic ev_credit,
  input  logic ev_loop_valid,
  input  logic [47:0] ev_loop_data,
  output logic ev_loop_credit,
  input  logic app_valid,
  input  logic [271:0] app_data,
  output logic app_credit,

  output logic res_valid,
  output logic [127:0] res_data,
  input  logic res_credit,
  output logic cmd_valid,
  output logic [127:0] cmd_data,
  input  logic cmd_credit,

  input  logic ring_i_valid,
  input  logic [47:0] ring_i_data,
  output logic ring_i_ready,
  output logic ring_o_valid,
  output logic [47:0] ring_o_data,
  input  logic ring_o_ready,

  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  // Scan chains are stitched in the flow, which replaces this tie.
  assign scan_out = 2'b00;

  // INPUT FIFOS
  logic hdr_q_valid;
  logic [191:0] hdr_q_data;
  logic hdr_q_ready;
  logic ev_q_valid;
  logic [47:0] ev_q_data;
  logic ev_q_ready;
  logic lev_q_valid;
  logic [47:0] lev_q_data;
  logic lev_q_ready;
  logic app_q_valid;
  logic [271:0] app_q_data;
  logic app_q_ready;
  logic cap_q_valid;
  logic [271:0] cap_q_data;
  logic cap_q_ready;
  logic list_done;

  slice_in u_slice_in (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_credit(hdr_credit),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_credit(ev_credit),
    .ev_loop_valid(ev_loop_valid),
    .ev_loop_data(ev_loop_data),
    .ev_loop_credit(ev_loop_credit),
    .app_valid(app_valid),
    .app_data(app_data),
    .app_credit(app_credit),
    .hdr_q_valid(hdr_q_valid),
    .hdr_q_data(hdr_q_data),
    .hdr_q_ready(hdr_q_ready),
    .ev_q_valid(ev_q_valid),
    .ev_q_data(ev_q_data),
    .ev_q_ready(ev_q_ready),
    .lev_q_valid(lev_q_valid),
    .lev_q_data(lev_q_data),
    .lev_q_ready(lev_q_ready),
    .app_q_valid(app_q_valid),
    .app_q_data(app_q_data),
    .app_q_ready(app_q_ready),
    .cap_q_valid(cap_q_valid),
    .cap_q_data(cap_q_data),
    .cap_q_ready(cap_q_ready),
    .list_done(list_done)
  );

  // APPEND DECODE
  logic list_valid;
  logic list_ready;
  logic [5:0] list_context;
  logic [7:0] list_entry;
  logic list_use_once;
  logic [63:0] list_match;
  logic [63:0] list_ignore;
  logic [47:0] list_base;
  logic [31:0] list_size;
  logic cop_valid;
  logic cop_ready;
  logic cop_set;
  logic [7:0] cop_counter;
  logic [7:0] cop_slot;
  logic [7:0] cop_pred;
  logic cop_at_head;
  logic [26:0] cop_value;
  logic [127:0] cop_command;
  logic err_append_decode;

  append_unit #(
    .NUM_CTX(NUM_CTX)
  ) u_append (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .app_q_valid(app_q_valid),
    .app_q_data(app_q_data),
    .app_q_ready(app_q_ready),
    .cap_q_valid(cap_q_valid),
    .cap_q_data(cap_q_data),
    .cap_q_ready(cap_q_ready),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_context(list_context),
    .list_entry(list_entry),
    .list_use_once(list_use_once),
    .list_match(list_match),
    .list_ignore(list_ignore),
    .list_base(list_base),
    .list_size(list_size),
    .cop_valid(cop_valid),
    .cop_ready(cop_ready),
    .cop_set(cop_set),
    .cop_counter(cop_counter),
    .cop_slot(cop_slot),
    .cop_pred(cop_pred),
    .cop_at_head(cop_at_head),
    .cop_value(cop_value),
    .cop_command(cop_command),
    .list_done(list_done),
    .err_append_decode(err_append_decode)
  );

  // PUT SIDE MEMORIES
  logic mi_ce;
  logic mi_we;
  logic [7:0] mi_addr;
  logic [127:0] mi_wdata;
  logic [127:0] mi_rdata;
  logic lk_ce;
  logic lk_we;
  logic [7:0] lk_addr;
  logic [31:0] lk_wdata;
  logic [31:0] lk_rdata;
  logic ds_ce;
  logic ds_we;
  logic [7:0] ds_addr;
  logic [127:0] ds_wdata;
  logic [127:0] ds_rdata;

  mle_sram_256x128 u_mi (
    .clk(clk),
    .ce(mi_ce),
    .we(mi_we),
    .addr(mi_addr),
    .wdata(mi_wdata),
    .rdata(mi_rdata)
  );

  mle_sram_256x128 u_ds (
    .clk(clk),
    .ce(ds_ce),
    .we(ds_we),
    .addr(ds_addr),
    .wdata(ds_wdata),
    .rdata(ds_rdata)
  );

  mle_sram_256x32 u_lk (
    .clk(clk),
    .ce(lk_ce),
    .we(lk_we),
    .addr(lk_addr),
    .wdata(lk_wdata),
    .rdata(lk_rdata)
  );

  // EVENT SIDE MEMORIES
  logic ct_ce;
  logic ct_we;
  logic [7:0] ct_addr;
  logic [63:0] ct_wdata;
  logic [63:0] ct_rdata;
  logic tc_ce;
  logic tc_we;
  logic [7:0] tc_addr;
  logic [127:0] tc_wdata;
  logic [127:0] tc_rdata;

  mle_sram_256x64 u_ct (
    .clk(clk),
    .ce(ct_ce),
    .we(ct_we),
    .addr(ct_addr),
    .wdata(ct_wdata),
    .rdata(ct_rdata)
  );

  mle_sram_256x128 u_tc (
    .clk(clk),
    .ce(tc_ce),
    .we(tc_we),
    .addr(tc_addr),
    .wdata(tc_wdata),
    .rdata(tc_rdata)
  );

  // LIST WALK
  logic dop_valid;
  logic dop_ready;
  logic [1:0] dop_kind;
  logic [7:0] dop_entry;
  logic [3:0] dop_status;
  logic [31:0] dop_length;
  logic [31:0] dop_tag;
  logic dop_unlinked;
  logic [47:0] dop_base;
  logic [31:0] dop_size;
  logic wrd_valid;
  logic wrd_ready;
  logic [1:0] wrd_mem;
  logic [7:0] wrd_index;
  logic wrd_done;
  logic [127:0] wrd_data;
  logic [5:0] ctx_rd_index;
  logic [17:0] ctx_rd_state;
  logic [7:0] inuse_rd_index;
  logic inuse_rd_bit;
  logic err_portal;
  logic err_walk;
  logic err_append_walk;

  walk #(
    .NUM_CTX(NUM_CTX)
  ) u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_q_valid(hdr_q_valid),
    .hdr_q_data(hdr_q_data),
    .hdr_q_ready(hdr_q_ready),
    .list_valid(list_valid),
    .list_ready(list_ready),
    .list_context(list_context),
    .list_entry(list_entry),
    .list_use_once(list_use_once),
    .list_match(list_match),
    .list_ignore(list_ignore),
    .list_base(list_base),
    .list_size(list_size),
    .dop_valid(dop_valid),
    .dop_ready(dop_ready),
    .dop_kind(dop_kind),
    .dop_entry(dop_entry),
    .dop_status(dop_status),
    .dop_length(dop_length),
    .dop_tag(dop_tag),
    .dop_unlinked(dop_unlinked),
    .dop_base(dop_base),
    .dop_size(dop_size),
    .mi_ce(mi_ce),
    .mi_we(mi_we),
    .mi_addr(mi_addr),
    .mi_wdata(mi_wdata),
    .mi_rdata(mi_rdata),
    .lk_ce(lk_ce),
    .lk_we(lk_we),
    .lk_addr(lk_addr),
    .lk_wdata(lk_wdata),
    .lk_rdata(lk_rdata),
    .wrd_valid(wrd_valid),
    .wrd_ready(wrd_ready),
    .wrd_mem(wrd_mem),
    .wrd_index(wrd_index),
    .wrd_done(wrd_done),
    .wrd_data(wrd_data),
    .ctx_rd_index(ctx_rd_index),
    .ctx_rd_state(ctx_rd_state),
    .inuse_rd_index(inuse_rd_index),
    .inuse_rd_bit(inuse_rd_bit),
    .err_portal(err_portal),
    .err_walk(err_walk),
    .err_append_walk(err_append_walk)
  );

  // DESCRIPTOR UPDATE
  logic rq_valid;
  logic rq_ready;
  logic [127:0] rq_data;
  logic drd_done;
  logic [127:0] drd_data;

  desc_update u_desc (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(slice_id),
    .dop_valid(dop_valid),
    .dop_ready(dop_ready),
    .dop_kind(dop_kind),
    .dop_entry(dop_entry),
    .dop_status(dop_status),
    .dop_length(dop_length),
    .dop_tag(dop_tag),
    .dop_unlinked(dop_unlinked),
    .dop_base(dop_base),
    .dop_size(dop_size),
    .ds_ce(ds_ce),
    .ds_we(ds_we),
    .ds_addr(ds_addr),
    .ds_wdata(ds_wdata),
    .ds_rdata(ds_rdata),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_data(rq_data),
    .drd_done(drd_done),
    .drd_data(drd_data)
  );

  // COUNTER ENGINE
  logic crd_valid;
  logic crd_ready;
  logic crd_mem;
  logic [7:0] crd_index;
  logic crd_done;
  logic [127:0] crd_data;
  logic [7:0] slot_rd_index;
  logic [2:0] slot_rd_state;
  logic err_event;
  logic err_append_ctr;
  logic fire_valid;
  logic [127:0] fire_data;

  ctr_engine u_ctr (
    .clk(clk),
    .rst_n(rst_n),
    .ev_q_valid(ev_q_valid),
    .ev_q_data(ev_q_data),
    .ev_q_ready(ev_q_ready),
    .lev_q_valid(lev_q_valid),
    .lev_q_data(lev_q_data),
    .lev_q_ready(lev_q_ready),
    .cop_valid(cop_valid),
    .cop_ready(cop_ready),
    .cop_set(cop_set),
    .cop_counter(cop_counter),
    .cop_slot(cop_slot),
    .cop_pred(cop_pred),
    .cop_at_head(cop_at_head),
    .cop_value(cop_value),
    .cop_command(cop_command),
    .crd_valid(crd_valid),
    .crd_ready(crd_ready),
    .crd_mem(crd_mem),
    .crd_index(crd_index),
    .crd_done(crd_done),
    .crd_data(crd_data),
    .slot_rd_index(slot_rd_index),
    .slot_rd_state(slot_rd_state),
    .err_event(err_event),
    .err_append_ctr(err_append_ctr),
    .fire_valid(fire_valid),
    .fire_data(fire_data),
    .cmd_credit(cmd_credit),
    .ct_ce(ct_ce),
    .ct_we(ct_we),
    .ct_addr(ct_addr),
    .ct_wdata(ct_wdata),
    .ct_rdata(ct_rdata),
    .tc_ce(tc_ce),
    .tc_we(tc_we),
    .tc_addr(tc_addr),
    .tc_wdata(tc_wdata),
    .tc_rdata(tc_rdata)
  );

  // OUTPUT REGISTERS
  slice_out u_slice_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_data(rq_data),
    .fire_valid(fire_valid),
    .fire_data(fire_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data)
  );

  // CONFIGURATION RING
  ring_node #(
    .NUM_CTX(NUM_CTX)
  ) u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_i_valid(ring_i_valid),
    .ring_i_data(ring_i_data),
    .ring_i_ready(ring_i_ready),
    .ring_o_valid(ring_o_valid),
    .ring_o_data(ring_o_data),
    .ring_o_ready(ring_o_ready),
    .wrd_valid(wrd_valid),
    .wrd_ready(wrd_ready),
    .wrd_mem(wrd_mem),
    .wrd_index(wrd_index),
    .wrd_done(wrd_done),
    .wrd_data(wrd_data),
    .drd_done(drd_done),
    .drd_data(drd_data),
    .crd_valid(crd_valid),
    .crd_ready(crd_ready),
    .crd_mem(crd_mem),
    .crd_index(crd_index),
    .crd_done(crd_done),
    .crd_data(crd_data),
    .ctx_rd_index(ctx_rd_index),
    .ctx_rd_state(ctx_rd_state),
    .inuse_rd_index(inuse_rd_index),
    .inuse_rd_bit(inuse_rd_bit),
    .slot_rd_index(slot_rd_index),
    .slot_rd_state(slot_rd_state),
    .err_portal(err_portal),
    .err_walk(err_walk),
    .err_event(err_event),
    .err_append_walk(err_append_walk),
    .err_append_ctr(err_append_ctr),
    .err_append_decode(err_append_decode)
  );

endmodule
