// Input FIFOs of the slice with credit return to the top.
module slice_in
  import mle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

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

  output logic hdr_q_valid,
  output logic [191:0] hdr_q_data,
  input  logic hdr_q_ready,
  output logic ev_q_valid,
  output logic [47:0] ev_q_data,
  input  logic ev_q_ready,
  output logic lev_q_valid,
  output logic [47:0] lev_q_data,
  input  logic lev_q_ready,
  output logic app_q_valid,            // list appends
  output logic [271:0] app_q_data,
  input  logic app_q_ready,
  output logic cap_q_valid,            // trigger appends, counter sets and bad kinds
  output logic [271:0] cap_q_data,
  input  logic cap_q_ready,
  input  logic list_done               // the oldest list append has left the slice's list path
);

  localparam int LANES = 5;
  localparam int DEPTH = 4;
  localparam int LANE_HDR = 0;
  localparam int LANE_EV = 1;
  localparam int LANE_LEV = 2;
  localparam int LANE_APP = 3;
  localparam int LANE_CAP = 4;

  // LANE CONTROL
  logic [LANES-1:0] in_valid;
  logic [LANES-1:0] out_ready;
  logic [LANES-1:0] push;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] not_empty;
  logic [LANES-1:0] full;
  logic [LANE_APP-1:0] credit;        // lanes with credits of their own
  logic [1:0] write_pointer [LANES];
  logic [1:0] read_pointer [LANES];
  logic [2:0] used [LANES];
  logic [2:0] used_after_pop [LANES];
  logic [2:0] owed [LANE_APP];         // credits not yet returned
  logic [DEPTH-1:0] entry_load [LANES];

  // Appends are split by kind at the port, so that a trigger append or
  // counter set never waits behind a list append held by the walk. The two
  // FIFOs share the lane's four credits.
  logic app_is_list;

  assign in_valid[LANE_HDR] = hdr_valid;
  assign in_valid[LANE_EV] = ev_valid;
  assign in_valid[LANE_LEV] = ev_loop_valid;
  assign app_is_list = app_data[63:60] == APPEND_LIST;
  assign in_valid[LANE_APP] = app_valid && app_is_list;
  assign in_valid[LANE_CAP] = app_valid && !app_is_list;

  assign out_ready[LANE_HDR] = hdr_q_ready;
  assign out_ready[LANE_EV] = ev_q_ready;
  assign out_ready[LANE_LEV] = lev_q_ready;
  assign out_ready[LANE_APP] = app_q_ready;
  assign out_ready[LANE_CAP] = cap_q_ready;

  // A write to a full FIFO breaks the credit contract with the top. It is
  // dropped so that the pointers stay consistent.
  assign push = in_valid & ~full;
  assign pop = out_ready & not_empty;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      used_after_pop[lane] = used[lane] - 3'(pop[lane]);
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_load[lane][entry] = push[lane] && (write_pointer[lane] == 2'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
        used[lane] <= '0;
        not_empty[lane] <= 1'b0;
        full[lane] <= 1'b0;
      end else begin
        if (push[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 2'd1;
        end
        if (pop[lane]) begin
          read_pointer[lane] <= read_pointer[lane] + 2'd1;
        end
        // The port valid arrives late from the top's register. It only
        // selects between results prepared without it.
        if (push[lane]) begin
          used[lane] <= used_after_pop[lane] + 3'd1;
          not_empty[lane] <= 1'b1;
          full[lane] <= (used_after_pop[lane] == 3'(DEPTH - 1));
        end else begin
          used[lane] <= used_after_pop[lane];
          not_empty[lane] <= (used_after_pop[lane] != 3'd0);
          full[lane] <= (used_after_pop[lane] == 3'(DEPTH));
        end
      end
    end
  end

  // CREDIT RETURN
  // The top starts with no credits, and every lane returns DEPTH of them
  // after reset. A pop returns its credit at once, and the backlog drains one
  // per cycle. The append FIFOs count as one lane, and since both can pop in
  // one cycle their backlog can also grow.
  logic [1:0] app_pops;
  logic [2:0] app_owed;
  logic app_credit_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANE_APP; lane++) begin
      if (!rst_n) begin
        owed[lane] <= 3'(DEPTH);
        credit[lane] <= 1'b0;
      end else begin
        credit[lane] <= pop[lane] || (owed[lane] != 3'd0);
        if (!pop[lane] && (owed[lane] != 3'd0)) begin
          owed[lane] <= owed[lane] - 3'd1;
        end
      end
    end
  end

  assign app_pops = 2'(pop[LANE_APP]) + 2'(pop[LANE_CAP]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      app_owed <= 3'(DEPTH);
      app_credit_q <= 1'b0;
    end else begin
      app_credit_q <= (app_pops != 2'd0) || (app_owed != 3'd0);
      app_owed <= app_owed + 3'(app_pops) - 3'((app_pops != 2'd0) || (app_owed != 3'd0));
    end
  end

  assign hdr_credit = credit[LANE_HDR];
  assign ev_credit = credit[LANE_EV];
  assign ev_loop_credit = credit[LANE_LEV];
  assign app_credit = app_credit_q;

  // PUTS BEHIND LIST APPENDS
  // Each header entry counts the list appends that reached the slice before
  // it, or with it, and are still to be applied. The walk sees the head put
  // only once that count is zero, so a put never overtakes an earlier list
  // append however long the walk is held.
  logic [2:0] lists_pending;
  logic [2:0] lists_next;
  logic [2:0] lists_ahead [DEPTH];
  logic [2:0] ahead_next [DEPTH];
  logic [1:0] head_next;
  logic head_clear;

  assign lists_next = lists_pending + 3'(push[LANE_APP]) - 3'(list_done);
  assign head_next = read_pointer[LANE_HDR] + 2'(pop[LANE_HDR]);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_load[LANE_HDR][entry]) begin
        ahead_next[entry] = lists_next;
      end else if (list_done && (lists_ahead[entry] != 3'd0)) begin
        ahead_next[entry] = lists_ahead[entry] - 3'd1;
      end else begin
        ahead_next[entry] = lists_ahead[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lists_pending <= '0;
      head_clear <= 1'b1;
      for (int entry = 0; entry < DEPTH; entry++) begin
        lists_ahead[entry] <= '0;
      end
    end else begin
      lists_pending <= lists_next;
      head_clear <= ahead_next[head_next] == 3'd0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        lists_ahead[entry] <= ahead_next[entry];
      end
    end
  end

  // ENTRY STORAGE
  logic [191:0] hdr_entry [DEPTH];
  logic [47:0] ev_entry [DEPTH];
  logic [47:0] lev_entry [DEPTH];
  logic [271:0] app_entry [DEPTH];
  logic [271:0] cap_entry [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic hdr_clk;
    logic ev_clk;
    logic lev_clk;
    logic app_clk;
    logic cap_clk;
    logic [191:0] hdr_value;
    logic [47:0] ev_value;
    logic [47:0] lev_value;
    logic [271:0] app_value;
    logic [271:0] cap_value;

    mle_icg u_hdr_icg (
      .clk(clk),
      .enable(entry_load[LANE_HDR][entry]),
      .test_enable(scan_en),
      .gated_clk(hdr_clk)
    );

    mle_icg u_ev_icg (
      .clk(clk),
      .enable(entry_load[LANE_EV][entry]),
      .test_enable(scan_en),
      .gated_clk(ev_clk)
    );

    mle_icg u_lev_icg (
      .clk(clk),
      .enable(entry_load[LANE_LEV][entry]),
      .test_enable(scan_en),
      .gated_clk(lev_clk)
    );

    mle_icg u_app_icg (
      .clk(clk),
      .enable(entry_load[LANE_APP][entry]),
      .test_enable(scan_en),
      .gated_clk(app_clk)
    );

    mle_icg u_cap_icg (
      .clk(clk),
      .enable(entry_load[LANE_CAP][entry]),
      .test_enable(scan_en),
      .gated_clk(cap_clk)
    );

    always_ff @(posedge hdr_clk) begin
      hdr_value <= hdr_data;
    end

    assign hdr_entry[entry] = hdr_value;

    always_ff @(posedge ev_clk) begin
      ev_value <= ev_data;
    end

    assign ev_entry[entry] = ev_value;

    always_ff @(posedge lev_clk) begin
      lev_value <= ev_loop_data;
    end

    assign lev_entry[entry] = lev_value;

    always_ff @(posedge app_clk) begin
      app_value <= app_data;
    end

    assign app_entry[entry] = app_value;

    always_ff @(posedge cap_clk) begin
      cap_value <= app_data;
    end

    assign cap_entry[entry] = cap_value;
  end

  // SHOW-AHEAD OUTPUTS
  assign hdr_q_valid = not_empty[LANE_HDR] && head_clear;
  assign hdr_q_data = hdr_entry[read_pointer[LANE_HDR]];
  assign ev_q_valid = not_empty[LANE_EV];
  assign ev_q_data = ev_entry[read_pointer[LANE_EV]];
  assign lev_q_valid = not_empty[LANE_LEV];
  assign lev_q_data = lev_entry[read_pointer[LANE_LEV]];
  assign app_q_valid = not_empty[LANE_APP];
  assign app_q_data = app_entry[read_pointer[LANE_APP]];
  assign cap_q_valid = not_empty[LANE_CAP];
  assign cap_q_data = cap_entry[read_pointer[LANE_CAP]];

endmodule
