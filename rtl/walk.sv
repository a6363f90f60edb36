// List walk, list appends and entry bookkeeping of one slice.
module walk
  import mle_pkg::*;
#(
  parameter int NUM_CTX = 32
) (
  input  logic clk,
  input  logic rst_n,

  input  logic hdr_q_valid,
  input  logic [191:0] hdr_q_data,
  output logic hdr_q_ready,

  input  logic list_valid,
  output logic list_ready,
  input  logic [5:0] list_context,
  input  logic [7:0] list_entry,
  input  logic list_use_once,
  input  logic [63:0] list_match,
  input  logic [63:0] list_ignore,
  input  logic [47:0] list_base,
  input  logic [31:0] list_size,

  output logic dop_valid,
  input  logic dop_ready,
  output logic [1:0] dop_kind,
  output logic [7:0] dop_entry,
  output logic [3:0] dop_status,
  output logic [31:0] dop_length,
  output logic [31:0] dop_tag,
  output logic dop_unlinked,
  output logic [47:0] dop_base,
  output logic [31:0] dop_size,

  input  logic wrd_valid,
  output logic wrd_ready,
  input  logic [1:0] wrd_mem,
  input  logic [7:0] wrd_index,
  output logic wrd_done,
  output logic [127:0] wrd_data,
  input  logic [5:0] ctx_rd_index,
  output logic [17:0] ctx_rd_state,
  input  logic [7:0] inuse_rd_index,
  output logic inuse_rd_bit,

  output logic err_portal,
  output logic err_walk,
  output logic err_append_walk,

  output logic mi_ce,
  output logic mi_we,
  output logic [7:0] mi_addr,
  output logic [127:0] mi_wdata,
  input  logic [127:0] mi_rdata,

  output logic lk_ce,
  output logic lk_we,
  output logic [7:0] lk_addr,
  output logic [31:0] lk_wdata,
  input  logic [31:0] lk_rdata
);

  // REQUEST STATE
  typedef enum logic [2:0] {
    IDLE,
    WALK,
    FINISH,
    APPEND,
    RING_DESCRIPTOR
  } state_t;

  state_t state;
  state_t state_next;
  state_t launch_state;

  // PUT IN PROGRESS
  logic [5:0] put_context;
  logic [63:0] put_match;
  logic [31:0] put_length;
  logic [31:0] put_tag;
  logic [17:0] put_state;              // context as the put found it
  logic [3:0] put_status;

  // WALK POSITION
  logic [7:0] walk_entry;              // entry whose words arrive this cycle
  logic [7:0] steps;
  logic [7:0] checked_entry;
  logic [9:0] checked_link;
  logic checked_at_head;
  logic [7:0] pred_entry;
  logic pred_use_once;
  logic found;
  logic [3:0] status_q;

  // RING READS
  logic ring_done;
  logic [1:0] ring_mem;
  logic [7:0] ring_index;

  logic turn_append;
  logic [ENTRIES-1:0] inuse;

  // CONTEXT LOOKUP
  logic [5:0] lookup_index;
  logic [17:0] lookup_state;
  logic [7:0] lookup_head;
  logic [7:0] lookup_tail;
  logic lookup_valid;
  logic lookup_tail_use_once;
  logic ctx_write;
  logic [5:0] ctx_write_index;
  logic [17:0] ctx_write_state;

  assign lookup_index = (state == APPEND) ? list_context : hdr_q_data[8:3];

  ctx_table #(
    .NUM_CTX(NUM_CTX)
  ) u_ctx (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_index(lookup_index),
    .lookup_state(lookup_state),
    .ctx_rd_index(ctx_rd_index),
    .ctx_rd_state(ctx_rd_state),
    .write_enable(ctx_write),
    .write_index(ctx_write_index),
    .write_state(ctx_write_state)
  );

  assign lookup_head = lookup_state[7:0];
  assign lookup_tail = lookup_state[15:8];
  assign lookup_valid = lookup_state[16];
  assign lookup_tail_use_once = lookup_state[17];

  // HEADER CHECKS
  logic header_reserved;
  logic header_in_range;
  logic header_bad;

  assign header_reserved = |hdr_q_data[191:144];
  assign header_in_range = hdr_q_data[15:3] < 13'(NUM_CTX);
  assign header_bad = header_reserved || !header_in_range;

  always_comb begin
    put_status = STATUS_NO_MATCH;
    if (header_reserved) begin
      put_status = STATUS_BAD_HEADER;
    end else if (!header_in_range) begin
      put_status = STATUS_BAD_PORTAL;
    end
  end

  // UNLINK
  logic unlink;
  logic unlink_at_head;
  logic unlink_deep;
  logic unlink_write;

  assign unlink = (state == FINISH) && found && checked_link[9];
  assign unlink_at_head = unlink && checked_at_head;
  assign unlink_deep = unlink && !checked_at_head;
  assign unlink_write = unlink_deep && dop_ready;

  // UNLINK BYPASS
  // A put taken in the cycle that unlinks the head of its own list looks up
  // the context before the write lands, so the new head is substituted here.
  logic bypass;
  logic [7:0] head_entry;
  logic list_nonempty;

  assign bypass = unlink_at_head && (hdr_q_data[8:3] == put_context);
  assign head_entry = bypass ? checked_link[7:0] : lookup_head;
  assign list_nonempty = bypass ? !checked_link[8] : lookup_valid;

  // REQUEST SELECTION
  // The next request starts in the last cycle of a put or a descriptor read,
  // once desc_update takes its operation, so the memories lose no cycle. A
  // deep unlink writes the link memory in that cycle and starts nothing.
  // Ring reads go first, and puts and appends take turns.
  logic launch;
  logic pick_put;
  logic pick_append;
  logic start_ring;
  logic start_put;
  logic start_append;
  logic put_reads;
  logic inuse_clear;
  logic entry_busy;
  logic append_writes;
  logic append_refused;

  assign launch = (state == IDLE) || ((((state == FINISH) && !unlink_deep) || (state == RING_DESCRIPTOR)) && dop_ready);
  assign pick_put = hdr_q_valid && (!list_valid || !turn_append);
  assign pick_append = list_valid && (!hdr_q_valid || turn_append);
  assign start_ring = launch && wrd_valid;
  assign start_put = launch && !wrd_valid && pick_put;
  assign start_append = launch && !wrd_valid && pick_append;
  assign put_reads = start_put && !header_bad && list_nonempty;

  // An entry unlinked in this cycle is free for an append taken with it.
  assign inuse_clear = unlink && dop_ready;
  assign entry_busy = inuse[list_entry] && !(inuse_clear && (checked_entry == list_entry));
  assign append_writes = start_append && !entry_busy;
  assign append_refused = start_append && entry_busy;

  assign hdr_q_ready = start_put;
  assign wrd_ready = start_ring;

  // LIST STEP
  logic hit;
  logic final_step;
  logic walk_reads;
  logic walk_on;

  assign hit = ((put_match ^ mi_rdata[63:0]) & ~mi_rdata[127:64]) == 64'b0;
  assign final_step = steps == 8'd255;
  assign walk_reads = (state == WALK) && !lk_rdata[8] && !final_step;
  assign walk_on = walk_reads && !hit;

  // STATE
  always_comb begin
    launch_state = IDLE;
    if (put_reads) begin
      launch_state = WALK;
    end else if (start_put) begin
      launch_state = FINISH;
    end else if (append_writes) begin
      launch_state = APPEND;
    end else if (start_ring && (wrd_mem == 2'd1)) begin
      launch_state = RING_DESCRIPTOR;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        state_next = launch_state;
      end
      WALK: begin
        if (!walk_on) begin
          state_next = FINISH;
        end
      end
      FINISH, RING_DESCRIPTOR: begin
        if (dop_ready) begin
          state_next = launch_state;
        end
      end
      APPEND: begin
        if (dop_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // PUT REGISTERS
  always_ff @(posedge clk) begin
    if (start_put) begin
      put_context <= hdr_q_data[8:3];
      put_match <= hdr_q_data[79:16];
      put_length <= hdr_q_data[111:80];
      put_tag <= hdr_q_data[143:112];
      put_state <= {lookup_tail_use_once, list_nonempty, lookup_tail, head_entry};
    end
  end

  // WALK REGISTERS
  always_ff @(posedge clk) begin
    if (state == WALK) begin
      walk_entry <= lk_rdata[7:0];
      steps <= steps + 8'd1;
      checked_entry <= walk_entry;
      checked_link <= lk_rdata[9:0];
      checked_at_head <= (steps == 8'd0);
      pred_entry <= checked_entry;
      pred_use_once <= checked_link[9];
    end else if (put_reads) begin
      walk_entry <= head_entry;
      steps <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      status_q <= STATUS_NO_MATCH;
    end else if ((state == WALK) && !walk_on) begin
      found <= hit;
      status_q <= lk_rdata[8] ? STATUS_NO_MATCH : STATUS_WALK_LIMIT;
    end else if (start_put) begin
      found <= 1'b0;
      status_q <= put_status;
    end
  end

  // MATCH AND LINK MEMORIES
  // The link word read in a walk cycle is the next address. Everything else
  // on the address is settled early in the cycle, so the loop from the link
  // SRAM back to its own address pins is one mux.
  logic [7:0] request_address;
  logic [7:0] address;
  logic [9:0] link_word;
  logic tail_write;

  always_comb begin
    request_address = head_entry;
    if (state == APPEND) begin
      request_address = lookup_tail;
    end else if (unlink_deep) begin
      request_address = pred_entry;
    end else if (wrd_valid) begin
      request_address = wrd_index;
    end else if (pick_append) begin
      request_address = list_entry;
    end
  end

  assign address = (state == WALK) ? lk_rdata[7:0] : request_address;
  assign tail_write = (state == APPEND) && lookup_valid && dop_ready;

  assign mi_ce = walk_reads || put_reads || append_writes || (start_ring && (wrd_mem == 2'd0));
  assign mi_we = append_writes;
  assign mi_addr = address;
  assign mi_wdata = {list_ignore, list_match};

  always_comb begin
    link_word = {list_use_once, 1'b1, 8'd0};
    if (state == APPEND) begin
      link_word = {lookup_tail_use_once, 1'b0, list_entry};
    end else if (unlink_deep) begin
      link_word = {pred_use_once, checked_link[8:0]};
    end
  end

  assign lk_ce = walk_reads || put_reads || append_writes || (start_ring && wrd_mem[1]) || unlink_write || tail_write;
  assign lk_we = append_writes || unlink_write || tail_write;
  assign lk_addr = address;
  assign lk_wdata = {22'd0, link_word};

  // CONTEXT UPDATE
  logic [7:0] append_head;

  assign append_head = lookup_valid ? lookup_head : list_entry;

  always_comb begin
    ctx_write = 1'b0;
    ctx_write_index = put_context;
    ctx_write_state = put_state;
    if (state == APPEND) begin
      ctx_write = dop_ready;
      ctx_write_index = list_context;
      ctx_write_state = {list_use_once, 1'b1, list_entry, append_head};
    end else if (unlink_at_head) begin
      // A list emptied by the unlink keeps its last head.
      ctx_write = dop_ready;
      ctx_write_state = {put_state[17], !checked_link[8], put_state[15:8], checked_link[8] ? put_state[7:0] : checked_link[7:0]};
    end else if (unlink_deep && checked_link[8]) begin
      ctx_write = dop_ready;
      ctx_write_state = {pred_use_once, 1'b1, pred_entry, put_state[7:0]};
    end
  end

  assign list_ready = append_refused || ((state == APPEND) && dop_ready);

  // ENTRIES IN USE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inuse <= '0;
    end else begin
      if (inuse_clear) begin
        inuse[checked_entry] <= 1'b0;
      end
      if (append_writes) begin
        inuse[list_entry] <= 1'b1;
      end
    end
  end

  assign inuse_rd_bit = inuse[inuse_rd_index];

  // PUT AND APPEND TURNS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_append <= 1'b0;
    end else if (start_put) begin
      turn_append <= 1'b1;
    end else if (start_append) begin
      turn_append <= 1'b0;
    end
  end

  // DESCRIPTOR OPERATIONS
  always_comb begin
    dop_valid = 1'b0;
    dop_kind = DOP_RESULT;
    dop_entry = 8'd0;
    case (state)
      FINISH: begin
        dop_valid = 1'b1;
        if (found) begin
          dop_kind = DOP_HIT;
          dop_entry = checked_entry;
        end
      end
      APPEND: begin
        dop_valid = 1'b1;
        dop_kind = DOP_WRITE;
        dop_entry = list_entry;
      end
      RING_DESCRIPTOR: begin
        dop_valid = 1'b1;
        dop_kind = DOP_READ;
        dop_entry = ring_index;
      end
      default: begin
        dop_valid = 1'b0;
      end
    endcase
  end

  assign dop_status = status_q;
  assign dop_length = put_length;
  assign dop_tag = put_tag;
  assign dop_unlinked = found && checked_link[9];
  assign dop_base = list_base;
  assign dop_size = list_size;

  // RING READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_done <= 1'b0;
    end else begin
      ring_done <= start_ring && (wrd_mem != 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (start_ring) begin
      ring_mem <= wrd_mem;
      ring_index <= wrd_index;
    end
  end

  assign wrd_done = ring_done;
  assign wrd_data = (ring_mem == 2'd0) ? mi_rdata : {96'd0, lk_rdata};

  // ERROR PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_portal <= 1'b0;
      err_walk <= 1'b0;
      err_append_walk <= 1'b0;
    end else begin
      err_portal <= start_put && header_bad;
      err_walk <= (state == WALK) && !walk_on && !hit && !lk_rdata[8];
      err_append_walk <= append_refused;
    end
  end

endmodule
